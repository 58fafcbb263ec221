// Request steering and park check

module ctrc_steer
  import ctrc_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(IN_QUEUE_DEPTH + 1),
  localparam int ROOM_BITS = COUNT_BITS + 1,
  localparam int BLOCKED = 4 + REENC_TABLE_ENTRIES
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ports_blocked,

  // request ports
  input  logic [1:0]                        req_valid,
  input  logic [1:0][63:0]                  req_data,
  output logic [1:0]                        req_ready,

  // pages under re-encryption
  input  logic [BLOCKED-1:0]                blocked_valid,
  input  logic [BLOCKED-1:0][PAGE_BITS-1:0] blocked_page,
  input  logic                              blocked_grew,

  // park queues
  input  logic [1:0]                        park_not_empty,
  input  logic [1:0]                        park_room_next,
  output logic [1:0]                        park_push,
  output logic [1:0]                        park_push_possible,
  input  logic [1:0]                        park_head_valid,
  input  logic [1:0]                        park_head_clear,
  input  logic [1:0][63:0]                  park_head_data,
  output logic [1:0]                        park_pop,

  // slice input queues, port 0 side first
  output logic [3:0]                        first_valid,
  output logic                              first_cancel,
  output logic [64:0]                       first_data,
  output logic [3:0]                        second_valid,
  output logic                              second_cancel,
  output logic [64:0]                       second_data,
  input  logic [3:0][COUNT_BITS-1:0]        queue_count,
  input  logic [3:0]                        queue_pop,

  // statistics and BIST start rule
  output logic [1:0]                        request_event,
  output logic [1:0]                        parked_event,
  output logic                              request_accepted
);

  logic [1:0]                 ready_q;
  logic                       room_q;
  logic [1:0]                 accept;
  logic [1:0]                 page_blocked;
  logic [1:0]                 park;
  logic [1:0]                 write;
  logic [1:0][1:0]            request_slice;
  logic [1:0][1:0]            head_slice;
  logic [1:0]                 replay;
  logic [1:0][3:0]            port_write;
  logic [1:0][3:0]            port_estimate;
  logic [1:0][64:0]           port_data;
  logic [3:0][ROOM_BITS-1:0]  queue_next;
  logic [3:0]                 queue_room;
  logic                       room_next;
  logic [1:0]                 request_event_q;
  logic [1:0]                 parked_event_q;

  // Drop ready as soon as the core reset asserts, since the register only clears at the next edge
  assign req_ready = ready_q & {2{rst_n}};

  // park check and hash on the port inputs
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign accept[p] = req_valid[p] & req_ready[p];
    assign request_slice[p] = slice_of(req_data[p][41:6]);

    always_comb begin
      page_blocked[p] = 1'b0;
      for (int i = 0; i < BLOCKED; i++) begin
        if (blocked_valid[i] && blocked_page[i] == req_data[p][41:6]) begin
          page_blocked[p] = 1'b1;
        end
      end
    end

    assign park[p] = accept[p] & (park_not_empty[p] | page_blocked[p]);
    assign write[p] = accept[p] & ~park_not_empty[p];

    // Replay a park queue head whose page was free in the last cycle, unless a message arrived
    // at the last edge.
    assign head_slice[p] = slice_of(park_head_data[p][41:6]);
    assign replay[p] = park_head_valid[p] & park_head_clear[p] & ~blocked_grew & room_q;

    // A port writes its new request or its replayed head, never both, because a port with a
    // non-empty park queue parks every new request. A new request is written before its park
    // check settles and is cancelled in the queue when it was parked.
    assign port_data[p] = replay[p] ? {1'(p), park_head_data[p]} : {1'(p), req_data[p]};

    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign port_write[p][s] = (write[p] & request_slice[p] == 2'(s)) | (replay[p] & head_slice[p] == 2'(s));
      assign port_estimate[p][s] = (accept[p] & request_slice[p] == 2'(s)) | (replay[p] & head_slice[p] == 2'(s));
    end
  end

  assign park_push = park;
  assign park_push_possible = accept;
  assign park_pop = replay;

  assign first_valid = port_write[0];
  assign first_cancel = ~replay[0] & page_blocked[0];
  assign first_data = port_data[0];
  assign second_valid = port_write[1];
  assign second_cancel = ~replay[1] & page_blocked[1];
  assign second_data = port_data[1];

  // keep room for two writes in every input queue
  for (genvar s = 0; s < 4; s++) begin : g_room
    assign queue_next[s] = {1'b0, queue_count[s]} - ROOM_BITS'(queue_pop[s]) + ROOM_BITS'(port_estimate[0][s]) + ROOM_BITS'(port_estimate[1][s]);
    assign queue_room[s] = queue_next[s] <= ROOM_BITS'(IN_QUEUE_DEPTH - 2);
  end

  assign room_next = &queue_room;

  // ready from registers only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
      room_q <= 1'b0;
    end else begin
      room_q <= room_next;
      for (int p = 0; p < 2; p++) begin
        ready_q[p] <= room_next & park_room_next[p] & ~ports_blocked;
      end
    end
  end

  // count accepted and parked requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_event_q <= 2'b00;
      parked_event_q <= 2'b00;
    end else begin
      request_event_q <= accept;
      parked_event_q <= park;
    end
  end

  assign request_event = request_event_q;
  assign parked_event = parked_event_q;
  assign request_accepted = |request_event_q;

endmodule

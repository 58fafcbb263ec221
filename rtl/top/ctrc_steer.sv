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
  output logic [1:0][63:0]                  park_push_data,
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
  logic [1:0]                 port_valid_q;
  logic [1:0]                 port_ready_q;
  logic [1:0][63:0]           port_data_q;
  logic [1:0]                 port_request;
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
  logic [3:0]                 queue_room_ahead;
  logic                       room_next;
  logic                       room_ahead;
  logic [1:0]                 parked_event_q;

  assign req_ready = ready_q;

  // Load the port registers at every edge with no logic in front, because the pins are a slice
  // away. The register holds a request when valid was high while ready was.
  always_ff @(posedge clk) begin
    port_valid_q <= req_valid;
    port_data_q <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_q <= 2'b00;
    end else begin
      port_ready_q <= ready_q;
    end
  end

  assign port_request = port_valid_q & port_ready_q;

  // park check and hash on the port registers
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign request_slice[p] = slice_of(port_data_q[p][41:6]);

    always_comb begin
      page_blocked[p] = 1'b0;
      for (int i = 0; i < BLOCKED; i++) begin
        if (blocked_valid[i] && blocked_page[i] == port_data_q[p][41:6]) begin
          page_blocked[p] = 1'b1;
        end
      end
    end

    assign park[p] = port_request[p] & (park_not_empty[p] | page_blocked[p]);
    assign write[p] = port_request[p] & ~park_not_empty[p];

    // Replay a park queue head whose page was free in the last cycle, unless a message arrived
    // at the last edge.
    assign head_slice[p] = slice_of(park_head_data[p][41:6]);
    assign replay[p] = park_head_valid[p] & park_head_clear[p] & ~blocked_grew & room_q;

    // A port writes its new request or its replayed head, never both, because a port with a
    // non-empty park queue parks every new request. A new request is written before its park
    // check settles and is cancelled in the queue when it was parked.
    assign port_data[p] = replay[p] ? {1'(p), park_head_data[p]} : {1'(p), port_data_q[p]};

    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign port_write[p][s] = (write[p] & request_slice[p] == 2'(s)) | (replay[p] & head_slice[p] == 2'(s));
      assign port_estimate[p][s] = (port_request[p] & request_slice[p] == 2'(s)) | (replay[p] & head_slice[p] == 2'(s));
    end
  end

  assign park_push = park;
  assign park_push_data = port_data_q;
  assign park_push_possible = port_request;
  assign park_pop = replay;

  assign first_valid = port_write[0];
  assign first_cancel = ~replay[0] & page_blocked[0];
  assign first_data = port_data[0];
  assign second_valid = port_write[1];
  assign second_cancel = ~replay[1] & page_blocked[1];
  assign second_data = port_data[1];

  // A replay needs room for two writes at the next edge. Ready needs room for four, because the
  // requests accepted at this edge are written at the next one and those that ready admits at the
  // edge after.
  for (genvar s = 0; s < 4; s++) begin : g_room
    assign queue_next[s] = {1'b0, queue_count[s]} - ROOM_BITS'(queue_pop[s]) + ROOM_BITS'(port_estimate[0][s]) + ROOM_BITS'(port_estimate[1][s]);
    assign queue_room[s] = queue_next[s] <= ROOM_BITS'(IN_QUEUE_DEPTH - 2);
    assign queue_room_ahead[s] = queue_next[s] <= ROOM_BITS'(IN_QUEUE_DEPTH - 4);
  end

  assign room_next = &queue_room;
  assign room_ahead = &queue_room_ahead;

  // ready from registers only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 2'b00;
      room_q <= 1'b0;
    end else begin
      room_q <= room_next;
      for (int p = 0; p < 2; p++) begin
        ready_q[p] <= room_ahead & park_room_next[p] & ~ports_blocked;
      end
    end
  end

  // count accepted and parked requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_event_q <= 2'b00;
    end else begin
      parked_event_q <= park;
    end
  end

  assign request_event = port_request;
  assign parked_event = parked_event_q;
  assign request_accepted = |port_request;

endmodule

// Park queue

module ctrc_park_queue
  import ctrc_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(PARK_QUEUE_DEPTH),
  localparam int COUNT_BITS = ADDRESS_BITS + 1,
  localparam int PREFETCH = 2,
  localparam int BLOCKED = 4 + REENC_TABLE_ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,

  // parked requests in
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_possible,
  output logic        room_next,
  output logic        not_empty,

  // head out, with its page checked against the previous cycle's blocked pages
  output logic        head_valid,
  output logic        head_clear,
  output logic [63:0] head_data,
  input  logic        pop,
  input  logic [BLOCKED-1:0]                blocked_valid,
  input  logic [BLOCKED-1:0][PAGE_BITS-1:0] blocked_page,

  // March C- engine
  input  logic        test_active,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [6:0]  test_address,
  input  logic [63:0] test_wdata,
  output logic [63:0] test_rdata
);

  logic                           staged_q;
  logic [63:0]                    staged_data;
  logic [ADDRESS_BITS-1:0]        write_pointer;
  logic [ADDRESS_BITS-1:0]        read_pointer;
  logic [COUNT_BITS-1:0]          stored;
  logic                           read_issue;
  logic                           read_pending;
  logic [63:0]                    read_data;
  logic [1:0]                     prefetch_count;
  logic [PREFETCH-1:0][63:0]      prefetch;
  logic [1:0]                     fill_index;
  logic [PREFETCH-1:0][63:0]      prefetch_next;
  logic                           next_blocked;
  logic                           head_clear_q;

  // stage the push so the macro inputs come from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q <= 1'b0;
    end else begin
      staged_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    staged_data <= push_data;
  end

  // read ahead while the prefetch registers have room for the data in flight
  assign read_issue = stored != '0 && (prefetch_count + 2'(read_pending) - 2'(pop)) <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (staged_q) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(staged_q) - COUNT_BITS'(read_issue);
      read_pending <= read_issue;
    end
  end

  // The macro holds at most its depth. Besides the staged push and a possible one at this edge,
  // two more must fit, because requests are pushed from the port register a cycle after they are
  // accepted.
  assign room_next = ({1'b0, stored} + (COUNT_BITS + 1)'(staged_q) + (COUNT_BITS + 1)'(push_possible) - (COUNT_BITS + 1)'(read_issue)) <= (COUNT_BITS + 1)'(PARK_QUEUE_DEPTH - 2);

  assign not_empty = staged_q | (stored != '0) | read_pending | (prefetch_count != 2'd0);

  ctrc_sram_park u_sram (
    .clk           (clk),
    .test_active   (test_active),
    .test_read     (test_read),
    .test_write    (test_write),
    .test_address  (test_address),
    .test_wdata    (test_wdata),
    .write         (staged_q),
    .write_address (write_pointer),
    .wdata         (staged_data),
    .read          (read_issue),
    .read_address  (read_pointer),
    .rdata         (read_data)
  );

  assign test_rdata = read_data;

  // prefetch registers, head in slot 0
  assign head_valid = prefetch_count != 2'd0;
  assign head_data = prefetch[0];
  assign fill_index = prefetch_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= fill_index + 2'(read_pending);
    end
  end

  always_comb begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (read_pending && fill_index == 2'(i)) begin
        prefetch_next[i] = read_data;
      end else if (pop && i < PREFETCH - 1) begin
        prefetch_next[i] = prefetch[i+1];
      end else begin
        prefetch_next[i] = prefetch[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    prefetch <= prefetch_next;
  end

  // Check the next head against the blocked pages of this cycle. A page blocked at this edge is
  // caught by the caller, which holds replay for one cycle after any new message.
  always_comb begin
    next_blocked = 1'b0;
    for (int i = 0; i < BLOCKED; i++) begin
      if (blocked_valid[i] && blocked_page[i] == prefetch_next[0][41:6]) begin
        next_blocked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_clear_q <= ~next_blocked;
  end

  assign head_clear = head_clear_q;

endmodule

// Response queue for one slice and one port

module ctrc_rsp_queue
  import ctrc_pkg::*;
#(
  parameter int DEPTH = RSP_QUEUE_DEPTH,
  parameter int WIDTH = REQ_TAG_BITS + MAJOR_BITS + MINOR_BITS,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [COUNT_BITS-1:0]       count_q;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic                        free;

  assign head_valid = count_q != '0;
  assign head_data = slot[read_index];
  assign count = count_q;

  // Slots hold still and only the indices move, so a slot is written with no shift path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  // Write the free slot at every edge and let push only advance the index, so the slice's
  // response valid reaches no slot enable. The credits keep a full queue from taking a push.
  assign free = count_q != COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (free && write_index == INDEX_BITS'(i)) begin
        slot[i] <= push_data;
      end
    end
  end

endmodule

// Slice input queue

module ctrc_in_queue
  import ctrc_pkg::*;
#(
  parameter int DEPTH = IN_QUEUE_DEPTH,
  parameter int WIDTH = 65,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  first_valid,
  input  logic                  first_cancel,
  input  logic [WIDTH-1:0]      first_data,
  input  logic                  second_valid,
  input  logic                  second_cancel,
  input  logic [WIDTH-1:0]      second_data,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  head_ready,
  output logic                  pop,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] slot;
  logic [DEPTH-1:0]            cancelled;
  logic [COUNT_BITS-1:0]       count_q;
  logic                        occupied;
  logic [COUNT_BITS-1:0]       first_index;
  logic [DEPTH-1:0]            first_at;
  logic [DEPTH-1:0]            first_here;
  logic [DEPTH-1:0]            second_here;

  // A request found parked after it was written stays as a cancelled slot and is dropped at the
  // head, so the park check stays off the write enables.
  assign occupied = count_q != '0;
  assign head_valid = occupied & ~cancelled[0];
  assign head_data = slot[0];
  assign pop = occupied & (cancelled[0] | head_ready);
  assign count = count_q;

  // Place the writes behind the entries that stay. Both positions are decoded from the count
  // alone and pop only selects between them, because pop follows the slice's in_ready.
  assign first_index = count_q - COUNT_BITS'(pop);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_at[i] = pop ? (count_q == COUNT_BITS'(i + 1)) : (count_q == COUNT_BITS'(i));
    end
    for (int i = 0; i < DEPTH; i++) begin
      first_here[i] = first_valid & first_at[i];
      if (i == 0) begin
        second_here[i] = second_valid & ~first_valid & first_at[0];
      end else begin
        second_here[i] = second_valid & (first_valid ? first_at[i-1] : first_at[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= first_index + COUNT_BITS'(first_valid) + COUNT_BITS'(second_valid);
    end
  end

  // shift on a read, then write the arrivals in port order
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (second_here[i]) begin
        slot[i] <= second_data;
        cancelled[i] <= second_cancel;
      end else if (first_here[i]) begin
        slot[i] <= first_data;
        cancelled[i] <= first_cancel;
      end else if (pop && i < DEPTH - 1) begin
        slot[i] <= slot[i+1];
        cancelled[i] <= cancelled[i+1];
      end
    end
  end

endmodule

// Crossing bus stage

module ctrc_xbus_stage
  import ctrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  in_valid,
  input  logic [BLOCK_BITS-1:0] in_data,
  output logic                  out_valid,
  output logic [BLOCK_BITS-1:0] out_data
);

  logic                  valid_q;
  logic [BLOCK_BITS-1:0] data_q;

  // The stage is a fixed delay of the neighbour's bus and is not reset, so a reset of this
  // block never drops the neighbour's data in flight.
  always_ff @(posedge clk) begin
    valid_q <= in_valid;
    data_q <= in_data;
  end

  assign out_valid = valid_q;
  assign out_data = data_q;

endmodule

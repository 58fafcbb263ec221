// Slice outbound channel

module ctrc_slice_out
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     out_of_reset,
  // block messages from the install and overflow sequences
  input  logic                     reserve,
  input  logic                     capture,
  input  logic [1:0]               capture_kind,
  input  logic [PAGE_BITS-1:0]     capture_page,
  input  logic [INDEX_BITS-1:0]    capture_index,
  input  logic [5:0]               capture_line,
  input  logic [BLOCK_BITS-1:0]    capture_data,
  // fill requests
  input  logic                     fill_request_valid,
  input  logic [INDEX_BITS-1:0]    fill_request_index,
  input  logic [PAGE_BITS-1:0]     fill_request_page,
  output logic                     fill_request_taken,
  // channel
  output logic                     busy,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [1:0]               out_kind,
  output logic [PAGE_BITS-1:0]     out_page,
  output logic [ENTRY_BITS-1:0]    out_entry,
  output logic [5:0]               out_line,
  output logic [BLOCK_BITS-1:0]    out_data
);

  logic free;
  logic valid_q;

  // Load a fill request only into an empty register, which keeps out_ready off the load path.
  assign busy = valid_q;
  assign free = !valid_q;
  assign fill_request_taken = fill_request_valid && free && !reserve && !capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else if (capture || fill_request_taken) begin
      valid_q <= 1'b1;
    end else if (out_ready) begin
      valid_q <= 1'b0;
    end
  end

  // drop the message from the edge after rst_n falls
  assign out_valid = valid_q && !reset;

  // load a block message or a fill request
  always_ff @(posedge clk) begin
    if (capture) begin
      out_kind <= capture_kind;
      out_page <= capture_page;
      out_entry <= ENTRY_BITS'(capture_index);
      out_line <= capture_line;
      out_data <= capture_data;
    end else if (fill_request_taken) begin
      out_kind <= OUT_FILL;
      out_page <= fill_request_page;
      out_entry <= ENTRY_BITS'(fill_request_index);
      out_line <= '0;
    end
  end

  // check that a sequence finds the register empty
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert (!(capture && valid_q));
    end
  end

endmodule

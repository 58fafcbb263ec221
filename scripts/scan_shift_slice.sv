// Scan shift wrapper of the slice

`timescale 1ns / 1ps

module scan_shift_dut #(
  parameter int CHAINS = 8
) (
  input  logic              core_clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic              ready
);
  assign ready = 1'b1;

  // Hold every functional input still
  ctrc_slice u_slice (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .slice_id(2'd0),
    .in_valid(1'b0),
    .in_ready(),
    .in_port(1'b0),
    .in_data(64'd0),
    .rsp_valid(),
    .rsp_port(),
    .rsp_tag(),
    .rsp_major(),
    .rsp_minor(),
    .rsp_credit(2'd0),
    .out_valid(),
    .out_ready(1'b0),
    .out_kind(),
    .out_page(),
    .out_entry(),
    .out_line(),
    .out_data(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_entry(5'd0),
    .fill_data(512'd0),
    .reenc_release(1'b0),
    .reenc_entry(5'd0),
    .stat_event(),
    .bist_start(1'b0),
    .bist_busy(),
    .bist_done(),
    .bist_fail(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule

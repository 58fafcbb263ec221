// Scan shift wrapper of the top

`timescale 1ns / 1ps

module scan_shift_dut #(
  parameter int CHAINS = 32
) (
  input  logic              core_clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic              ready
);
  localparam logic [3:0] SCAN_MODE = 4'h8;

  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;

  // Move the TAP one state, with TMS and TDI set up on the falling edge of TCK
  task automatic tap_step(input logic tms, input logic tdi);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
  endtask

  // TCK at 50 MHz
  always #10 tap_tck = ~tap_tck;

  // Load SCAN_MODE: reset, Run-Test/Idle, Select-DR, Select-IR, Capture-IR, Shift-IR with four
  // bits from the LSB, Exit1-IR, Update-IR, Run-Test/Idle. Test mode is set on the falling edge
  // in Update-IR.
  initial begin
    ready = 1'b0;
    #100 tap_trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, SCAN_MODE[bit_index]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    repeat (2) @(posedge tap_tck);
    ready = 1'b1;
  end

  // Hold every functional input still, with the resets released
  ctrc_top u_top (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .req0_valid(1'b0),
    .req0_ready(),
    .req0_data(64'd0),
    .req1_valid(1'b0),
    .req1_ready(),
    .req1_data(64'd0),
    .rsp0_valid(),
    .rsp0_tag(),
    .rsp0_major(),
    .rsp0_minor(),
    .rsp1_valid(),
    .rsp1_tag(),
    .rsp1_major(),
    .rsp1_minor(),
    .mem_req_valid(),
    .mem_req_ready(1'b0),
    .mem_req_write(),
    .mem_req_page(),
    .mem_req_id(),
    .mem_req_data(),
    .mem_fill_valid(1'b0),
    .mem_fill_ready(),
    .mem_fill_id(7'd0),
    .mem_fill_data(512'd0),
    .reenc_valid(),
    .reenc_ready(1'b0),
    .reenc_page(),
    .reenc_line(),
    .reenc_block(),
    .reenc_done(1'b0),
    .xbus_in_valid(1'b0),
    .xbus_in_data(512'd0),
    .xbus_out_valid(),
    .xbus_out_data(),
    .ahb_hclk(1'b0),
    .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule

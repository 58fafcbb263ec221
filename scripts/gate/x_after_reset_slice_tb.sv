// Slice control outputs after reset

`timescale 1ns/1ps

module x_after_reset_slice_tb;

  // The slice's reset input needs two core_clk edges, one to register it and one to act.
  int reset_cycles = 2;
  int check_cycles = 200;
  int unknown_count = 0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_ready;
  logic rsp_valid;
  logic rsp_port;
  logic [20:0] rsp_tag;
  logic [63:0] rsp_major;
  logic [6:0] rsp_minor;
  logic out_valid;
  logic [1:0] out_kind;
  logic [35:0] out_page;
  logic [4:0] out_entry;
  logic [5:0] out_line;
  logic [511:0] out_data;
  logic fill_ready;
  logic [5:0] stat_event;
  logic bist_busy;
  logic bist_done;
  logic [8:0] bist_fail;
  logic [7:0] scan_out;

  always #0.5 core_clk = ~core_clk;

  // Hold every input idle, scan off
  ctrc_slice dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .slice_id      (2'd0),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_port       (1'b0),
    .in_data       (64'd0),
    .rsp_valid     (rsp_valid),
    .rsp_port      (rsp_port),
    .rsp_tag       (rsp_tag),
    .rsp_major     (rsp_major),
    .rsp_minor     (rsp_minor),
    .rsp_credit    (2'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_kind      (out_kind),
    .out_page      (out_page),
    .out_entry     (out_entry),
    .out_line      (out_line),
    .out_data      (out_data),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_entry    (5'd0),
    .fill_data     (512'd0),
    .reenc_release (1'b0),
    .reenc_entry   (5'd0),
    .stat_event    (stat_event),
    .bist_start    (1'b0),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Write the low bits of a value in binary
  function automatic string bits(input logic [63:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, $sformatf("%b", value[i])};
    end
    return text;
  endfunction

  // Report an unknown control output, the first few times only. Wider outputs arrive zero-extended.
  task automatic check_known(input string name, input logic [15:0] value, input int width, input int cycle);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("x_after_reset: cycle %0d after reset: %s is %s", cycle, name, bits(value, width));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Let the registers run from their unknown power-on state first
    $display("x_after_reset: ctrc_slice, registers unknown at start, reset for %0d edges", reset_cycles);
    repeat (4) @(posedge core_clk);

    // Drive the reset from the falling edge, as the top's synchronised reset would arrive
    if (reset_cycles > 0) begin
      @(negedge core_clk);
      rst_n = 1'b0;
      repeat (reset_cycles) @(posedge core_clk);
      @(negedge core_clk);
      rst_n = 1'b1;
    end
    $display("x_after_reset: reset released at %0t ps, checking %0d cycles", $time, check_cycles);

    // Check the outputs at every falling edge
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge core_clk);
      check_known("in_ready", in_ready, 1, cycle);
      check_known("rsp_valid", rsp_valid, 1, cycle);
      check_known("out_valid", out_valid, 1, cycle);
      check_known("fill_ready", fill_ready, 1, cycle);
      check_known("stat_event", stat_event, 6, cycle);
      check_known("bist_busy", bist_busy, 1, cycle);
      check_known("bist_done", bist_done, 1, cycle);
      check_known("bist_fail", bist_fail, 9, cycle);
      if (cycle % 50 == 49) begin
        $display("x_after_reset: %0d cycles checked, %0d unknown values so far", cycle + 1, unknown_count);
      end
    end

    // Check the idle handshakes: ready high, valids and busy low
    if (in_ready !== 1'b1) begin
      $display("x_after_reset: in_ready is %b after %0d idle cycles, expected 1", in_ready, check_cycles);
      unknown_count++;
    end
    if (rsp_valid !== 1'b0 || out_valid !== 1'b0 || bist_busy !== 1'b0) begin
      $display("x_after_reset: a valid or busy output is high while idle");
      unknown_count++;
    end

    if (unknown_count == 0) begin
      $display("PASS x_after_reset ctrc_slice: every control output known in %0d cycles after reset", check_cycles);
    end else begin
      $display("FAIL x_after_reset ctrc_slice: %0d unknown or wrong values in %0d cycles after reset", unknown_count,
               check_cycles);
    end
    $finish;
  end

endmodule

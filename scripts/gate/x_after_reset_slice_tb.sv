// Slice control outputs after reset

`timescale 1ns/1ps

module x_after_reset_slice_tb;

  // The slice's reset input needs two core_clk edges, one to register it and one to act.
  int reset_cycles = 2;
  int check_cycles = 200;
  int unknown_count = 0;

  `include "slice_harness.svh"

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

// Top control outputs after reset

`timescale 1ns/1ps

module x_after_reset_top_tb;

  `include "top_harness.svh"

  // Minimum reset lengths of the specification, in cycles of each reset's own clock
  int core_reset_cycles = 8;
  int ahb_reset_cycles = 2;
  int tap_reset_cycles = 1;
  int check_cycles = 400;
  int unknown_count = 0;
  int cycle = 0;
  bit checking = 0;

  // Report an unknown control output, the first few times only
  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("x_after_reset: core cycle %0d after reset: %s is %b", cycle, name, value);
      end
    end
  endtask

  // Check every control output at each falling edge of core_clk
  always @(negedge core_clk) begin
    if (checking) begin
      check_known("req0_ready", req0_ready);
      check_known("req1_ready", req1_ready);
      check_known("rsp0_valid", rsp0_valid);
      check_known("rsp1_valid", rsp1_valid);
      check_known("mem_req_valid", mem_req_valid);
      check_known("mem_fill_ready", mem_fill_ready);
      check_known("reenc_valid", reenc_valid);
      check_known("xbus_out_valid", xbus_out_valid);
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
      check_known("tap_tdo", tap_tdo);
      cycle++;
    end
  end

  // Report an unknown register read; narrower values arrive zero-extended
  task automatic check_word(input string name, input logic [63:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, $sformatf("%b", value[i])};
    end
    if ($isunknown(value)) begin
      unknown_count++;
    end
    $display("x_after_reset: %s reads %s", name, text);
  endtask

  initial begin
    logic [31:0] word;
    logic response;
    logic [3:0] captured;
    logic [63:0] status;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles));
    void'($value$plusargs("tap_reset_cycles=%d", tap_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Let the registers run from their unknown power-on state first
    $display("x_after_reset: ctrc_top, registers unknown at start, resets for %0d core, %0d AHB and %0d TCK cycles",
             core_reset_cycles, ahb_reset_cycles, tap_reset_cycles);
    repeat (2) @(posedge tap_tck);
    apply_resets(core_reset_cycles, ahb_reset_cycles, tap_reset_cycles);
    $display("x_after_reset: resets released at %0t ps", $time);

    // Watch the idle block
    checking = 1;
    wait (cycle == check_cycles);
    $display("x_after_reset: %0d idle core cycles checked, %0d unknown values", cycle, unknown_count);

    // Read the status registers over AHB
    ahb_read(REG_ID, word, response);
    check_word("AHB ID", word, 32);
    check_word("AHB ID response", response, 1);
    ahb_read(REG_STATUS, word, response);
    check_word("AHB STATUS", word, 32);
    ahb_read(REG_BIST_FAIL0, word, response);
    check_word("AHB BIST_FAIL0", word, 32);
    check_word("AHB BIST_FAIL0 response", response, 1);
    ahb_read(REG_BIST_FAIL1, word, response);
    check_word("AHB BIST_FAIL1", word, 32);

    // Read IDCODE and BIST_STATUS over the TAP
    tap_idle();
    tap_data(32, 64'd0, status);
    check_word("TAP IDCODE", status, 32);
    tap_instruction(IR_BIST_STATUS, captured);
    check_word("TAP IR capture", captured, 4);
    tap_data(41, 64'd0, status);
    check_word("TAP BIST_STATUS", status, 41);
    $display("x_after_reset: %0d core cycles checked in all, %0d unknown values", cycle, unknown_count);

    if (unknown_count == 0) begin
      $display("PASS x_after_reset ctrc_top: every control output and status register known in %0d core cycles after reset",
               cycle);
    end else begin
      $display("FAIL x_after_reset ctrc_top: %0d unknown values in %0d core cycles after reset", unknown_count, cycle);
    end
    $finish;
  end

endmodule

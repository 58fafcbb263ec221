// March C- run of the slice on its gate netlist

`timescale 1ns/1ps

module march_slice_tb;

  localparam int MACROS = 9;
  localparam int CYCLES_LIMIT = 20000;

  int errors = 0;

  `include "slice_harness.svh"

  // Macro names in BIST order
  function automatic string macro_name(input int index);
    string names[9] = '{"tag way 0", "tag way 1", "tag way 2", "tag way 3", "major", "minor 0", "minor 1", "minor 2",
                        "minor 3"};
    return names[index];
  endfunction

  initial begin
    int cycles;
    int passed;


    // Reset, then one start pulse as the top's BIST controller gives it
    $display("march: ctrc_slice, reset for 8 cycles, then one start pulse");
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;

    // Count cycles until done
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < CYCLES_LIMIT) begin
      @(negedge core_clk);
      cycles++;
      if (cycles % 500 == 0) begin
        $display("march: %0d cycles, busy %b", cycles, bist_busy);
      end
    end
    if (bist_done !== 1'b1) begin
      errors++;
      $display("march: ERROR no done within %0d cycles", cycles);
    end
    if (bist_busy !== 1'b0) begin
      errors++;
      $display("march: ERROR busy is %b at done", bist_busy);
    end

    // Judge every macro
    passed = 0;
    for (int index = 0; index < MACROS; index++) begin
      if (bist_fail[index] !== 1'b0) begin
        errors++;
        $display("march: ERROR macro %0d (%s): fail bit %b", index, macro_name(index), bist_fail[index]);
      end else begin
        passed++;
      end
    end
    $display("march: %0d of %0d macros pass, done after %0d cycles", passed, MACROS, cycles);

    if (errors == 0) begin
      $display("PASS march_on_final_netlist ctrc_slice: %0d macros pass in %0d cycles", MACROS, cycles);
    end else begin
      $display("FAIL march_on_final_netlist ctrc_slice: %0d errors", errors);
    end
    $finish;
  end

endmodule

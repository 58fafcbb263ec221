// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + 64;
  localparam real HALF_PERIOD = 2.0;

  logic core_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic ready;
  logic strobe = 1'b0;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int passed = 0;
  int seed = 32'h5ca1;

  scan_shift_dut #(.CHAINS(CHAINS)) dut (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(ready)
  );

  // Shift clock at 250 MHz
  always #(HALF_PERIOD) core_clk = ~core_clk;

  ctrc_scan_protocol #(.CHAINS(CHAINS)) u_protocol (
    .core_clk(core_clk),
    .test_mode(ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .strobe(strobe)
  );

  // Return the first length at which the chain's output follows its input, or -1
  function automatic int found_length(int chain, bit inverted);
    bit follows;
    for (int length = 1; length < CYCLES - 16; length++) begin
      follows = 1'b1;
      for (int cycle = length; cycle < CYCLES && follows; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted)) follows = 1'b0;
      end
      if (follows) return length;
    end
    return -1;
  endfunction

  initial begin
    int wrong;
    int first;
    int length;
    real drive_ns;
    real strobe_ns;
    void'($urandom(seed));

    // Take the tester's times after each rising edge: inputs change at 0.5 ns, and scan_out is
    // strobed at 3.5 ns, behind the lockup latches that open on the falling edge
    drive_ns = 0.5;
    strobe_ns = 3.5;
    void'($value$plusargs("scan_drive_ns=%f", drive_ns));
    void'($value$plusargs("scan_strobe_ns=%f", strobe_ns));

    // Enter shift once the wrapper has set up test mode
    wait (ready);
    @(posedge core_clk);
    #(drive_ns);
    scan_en = 1'b1;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles, inputs at %.2f ns and strobe at %.2f ns after the edge",
             CHAINS, LONGEST, CYCLES, drive_ns, strobe_ns);

    // Drive a random bit into every chain each cycle and strobe the outputs before the next edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(posedge core_clk);
        #(drive_ns);
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = $urandom_range(1);
      sent[cycle] = scan_in;
      #(strobe_ns - drive_ns);
      seen[cycle] = scan_out;
      strobe = ~strobe;
      if (cycle % 200 == 199) $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, CYCLES);
    end
    @(posedge core_clk);
    u_protocol.report();

    // Compare each chain's output with its input delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first = -1;
      for (int cycle = chain_length(chain); cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - chain_length(chain)][chain] ^ chain_inverted(chain))) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end
      if (wrong == 0) begin
        passed++;
        $display("scan_shift: chain %0d, %0d flops, %0s: %0d bits out as shifted in", chain, chain_length(chain),
                 chain_inverted(chain) ? "inverting" : "non-inverting", CYCLES - chain_length(chain));
      end else begin
        $display("scan_shift: chain %0d, %0d flops, %0s: %0d of %0d bits wrong, first at cycle %0d (out %b)", chain,
                 chain_length(chain), chain_inverted(chain) ? "inverting" : "non-inverting", wrong, CYCLES - chain_length(chain),
                 first, seen[first][chain]);
        length = found_length(chain, chain_inverted(chain));
        if (length < 0) length = found_length(chain, !chain_inverted(chain));
        if (length < 0) $display("scan_shift: chain %0d follows its input at no length", chain);
        else $display("scan_shift: chain %0d follows its input at a length of %0d", chain, length);
      end
    end
    $display("scan_shift: %0d of %0d chains passed", passed, CHAINS);
    $finish;
  end
endmodule

// March C- run of the slice on its gate netlist

`timescale 1ns/1ps

module march_slice_tb;

  localparam int MACROS = 9;
  localparam int CYCLES_LIMIT = 20000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic bist_start = 1'b0;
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
  int errors = 0;

  always #0.5 core_clk = ~core_clk;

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
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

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

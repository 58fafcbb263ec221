// AHB domain test clock mux

module ctrc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // The select is static for a whole scan session, so the mux needs no glitch protection.
  assign clk_out = test_mode ? clk_test : clk_func;

endmodule

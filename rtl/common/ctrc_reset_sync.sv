// Reset synchroniser

module ctrc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hold the reset released in test mode so that scan controls every register. A reset of every
  // domain is required after test mode is left.
  assign rst_sync_n = stage2 | test_mode;

endmodule

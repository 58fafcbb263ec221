// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];

  // Read data is defined only in the cycle after a read, so that any use of it after an idle cycle or a write shows as unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule

// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // write the unmasked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read with one cycle of latency; the output is unknown after an idle cycle
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

endmodule

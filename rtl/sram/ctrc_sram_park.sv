// Park queue macro wrapper

module ctrc_sram_park (
  input  logic        clk,
  input  logic        test_active,
  input  logic        test_read,
  input  logic        test_write,
  input  logic [6:0]  test_address,
  input  logic [63:0] test_wdata,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] rdata
);

  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_wdata;
  logic        macro_read;
  logic [6:0]  macro_read_address;

  // select the March engine while it runs; it reads and writes one address at a time
  assign macro_write = test_active ? test_write : write;
  assign macro_write_address = test_active ? test_address : write_address;
  assign macro_wdata = test_active ? test_wdata : wdata;
  assign macro_read = test_active ? test_read : read;
  assign macro_read_address = test_active ? test_address : read_address;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (rdata)
  );

endmodule

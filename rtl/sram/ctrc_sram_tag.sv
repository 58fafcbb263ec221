// Tag macro wrapper

module ctrc_sram_tag (
  input  logic         clk,
  input  logic         test_active,
  input  logic         test_read,
  input  logic         test_write,
  input  logic [5:0]   test_address,
  input  logic [27:0]  test_wdata,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [27:0]  wdata,
  output logic [27:0]  rdata
);

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [27:0]  macro_wdata;

  // select the March engine while it runs
  assign macro_enable = test_active ? (test_read || test_write) : enable;
  assign macro_write = test_active ? test_write : write;
  assign macro_address = test_active ? test_address : address;
  assign macro_wdata = test_active ? test_wdata : wdata;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule

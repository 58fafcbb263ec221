// Slice under test, inputs idle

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

  always #0.5 core_clk = ~core_clk;

  // Hold every other input idle, scan off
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

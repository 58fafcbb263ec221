// Slice memory BIST

module ctrc_slice_bist (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic [8:0]        fail,
  // tag macros
  output logic [3:0]        tag_active,
  output logic [3:0]        tag_read,
  output logic [3:0]        tag_write,
  output logic [3:0][5:0]   tag_address,
  output logic [3:0][27:0]  tag_wdata,
  input  logic [3:0][27:0]  tag_rdata,
  // major macro
  output logic              major_active,
  output logic              major_read,
  output logic              major_write,
  output logic [7:0]        major_address,
  output logic [63:0]       major_wdata,
  input  logic [63:0]       major_rdata,
  // minor macros
  output logic [3:0]        minor_active,
  output logic [3:0]        minor_read,
  output logic [3:0]        minor_write,
  output logic [3:0][7:0]   minor_address,
  output logic [3:0][127:0] minor_wdata,
  input  logic [3:0][127:0] minor_rdata
);

  logic [8:0] engine_busy;
  logic [8:0] engine_done;
  logic       engine_start;

  // start all engines together, and only when all have finished
  assign engine_start = start && !busy;

  // run every macro of the slice in parallel
  for (genvar way = 0; way < 4; way++) begin : g_tag
    ctrc_march #(
      .ADDRESS_BITS (6),
      .DATA_BITS    (28)
    ) u_march (
      .clk          (clk),
      .reset        (reset),
      .start        (engine_start),
      .busy         (engine_busy[way]),
      .done         (engine_done[way]),
      .fail         (fail[way]),
      .test_active  (tag_active[way]),
      .test_read    (tag_read[way]),
      .test_write   (tag_write[way]),
      .test_address (tag_address[way]),
      .test_wdata   (tag_wdata[way]),
      .test_rdata   (tag_rdata[way])
    );
  end

  ctrc_march #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (64)
  ) u_march_major (
    .clk          (clk),
    .reset        (reset),
    .start        (engine_start),
    .busy         (engine_busy[4]),
    .done         (engine_done[4]),
    .fail         (fail[4]),
    .test_active  (major_active),
    .test_read    (major_read),
    .test_write   (major_write),
    .test_address (major_address),
    .test_wdata   (major_wdata),
    .test_rdata   (major_rdata)
  );

  for (genvar word = 0; word < 4; word++) begin : g_minor
    ctrc_march #(
      .ADDRESS_BITS (8),
      .DATA_BITS    (128)
    ) u_march (
      .clk          (clk),
      .reset        (reset),
      .start        (engine_start),
      .busy         (engine_busy[5+word]),
      .done         (engine_done[5+word]),
      .fail         (fail[5+word]),
      .test_active  (minor_active[word]),
      .test_read    (minor_read[word]),
      .test_write   (minor_write[word]),
      .test_address (minor_address[word]),
      .test_wdata   (minor_wdata[word]),
      .test_rdata   (minor_rdata[word])
    );
  end

  assign busy = |engine_busy;
  assign done = &engine_done;

endmodule

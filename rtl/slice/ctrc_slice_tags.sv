// Slice tag array

module ctrc_slice_tags
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  out_of_reset,
  // lookup
  input  logic                  read_enable,
  input  logic [SET_BITS-1:0]   read_set,
  input  logic                  compare_valid,
  input  logic [SET_BITS-1:0]   compare_set,
  input  logic [TAG_BITS-1:0]   compare_tag,
  output logic                  hit,
  output logic [1:0]            hit_way,
  // replacement and dirty state
  input  logic                  touch,
  input  logic [SET_BITS-1:0]   touch_set,
  input  logic [1:0]            touch_way,
  input  logic                  mark_dirty,
  input  logic [SET_BITS-1:0]   mark_set,
  input  logic [1:0]            mark_way,
  // install
  input  logic [SET_BITS-1:0]   install_set,
  input  logic [WAYS-1:0]       pinned,
  output logic                  victim_blocked,
  output logic [1:0]            victim_way,
  output logic                  victim_dirty,
  input  logic                  install_read,
  input  logic                  install_write,
  input  logic [1:0]            install_way,
  input  logic [TAG_BITS-1:0]   install_tag,
  output logic [TAG_BITS-1:0]   victim_tag,
  // memory BIST
  input  logic [3:0]            test_active,
  input  logic [3:0]            test_read,
  input  logic [3:0]            test_write,
  input  logic [3:0][5:0]       test_address,
  input  logic [3:0][27:0]      test_wdata,
  output logic [3:0][27:0]      test_rdata
);

  logic [WAYS-1:0] valid [64];
  logic [WAYS-1:0] dirty [64];
  logic [2:0]      lru [64];

  logic [3:0][27:0]     rdata;
  logic [WAYS-1:0]      macro_enable;
  logic [WAYS-1:0]      macro_write;
  logic [SET_BITS-1:0]  macro_address;
  logic [WAYS-1:0]      way_match;
  logic [SET_BITS-1:0]  row_set;
  logic [WAYS-1:0]      row_valid;
  logic [WAYS-1:0]      install_valid;
  logic [WAYS-1:0]      install_dirty;
  logic [2:0]           install_lru;
  logic [WAYS-1:0]      free_way;
  logic [1:0]           lru_way;
  logic [1:0]           first_free;
  logic [1:0]           first_unpinned;

  // drive the macros from lookup or install
  always_comb begin
    macro_address = read_set;
    macro_enable = {WAYS{read_enable}};
    macro_write = '0;
    if (install_write) begin
      macro_address = install_set;
      macro_enable = '0;
      macro_enable[install_way] = 1'b1;
      macro_write[install_way] = 1'b1;
    end else if (install_read) begin
      macro_address = install_set;
      macro_enable = '1;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    ctrc_sram_tag u_sram (
      .clk          (clk),
      .test_active  (test_active[way]),
      .test_read    (test_read[way]),
      .test_write   (test_write[way]),
      .test_address (test_address[way]),
      .test_wdata   (test_wdata[way]),
      .enable       (macro_enable[way]),
      .write        (macro_write[way]),
      .address      (macro_address),
      .wdata        (install_tag),
      .rdata        (rdata[way])
    );
  end

  assign test_rdata = rdata;

  // Stage 1 is empty while an install chooses its victim, so both share one read of the valid bits.
  assign row_set = compare_valid ? compare_set : install_set;
  assign row_valid = valid[row_set];

  // compare the stage 1 tag with every way
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_match[way] = compare_valid && row_valid[way] && (rdata[way] == compare_tag);
    end
  end

  assign hit = |way_match;
  assign hit_way = {way_match[3] || way_match[2], way_match[3] || way_match[1]};

  // choose the victim of the install set
  assign install_valid = row_valid;
  assign install_dirty = dirty[install_set];
  assign install_lru = lru[install_set];
  assign free_way = ~install_valid & ~pinned;
  assign lru_way = install_lru[0] ? {1'b1, install_lru[2]} : {1'b0, install_lru[1]};

  always_comb begin
    first_free = 2'd0;
    first_unpinned = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free_way[way]) begin
        first_free = 2'(way);
      end
      if (!pinned[way]) begin
        first_unpinned = 2'(way);
      end
    end
  end

  always_comb begin
    if (free_way != '0) begin
      victim_way = first_free;
    end else if (!pinned[lru_way]) begin
      victim_way = lru_way;
    end else begin
      victim_way = first_unpinned;
    end
  end

  assign victim_blocked = &pinned;
  assign victim_dirty = install_valid[victim_way] && install_dirty[victim_way];
  assign victim_tag = rdata[install_way];

  // update valid, dirty and pseudo-LRU state
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int set = 0; set < 64; set++) begin
        valid[set] <= '0;
        dirty[set] <= '0;
        lru[set] <= '0;
      end
    end else begin
      if (install_write) begin
        valid[install_set][install_way] <= 1'b1;
        dirty[install_set][install_way] <= 1'b0;
      end
      if (mark_dirty) begin
        dirty[mark_set][mark_way] <= 1'b1;
      end
      if (touch) begin
        lru[touch_set][0] <= !touch_way[1];
        if (touch_way[1]) begin
          lru[touch_set][2] <= !touch_way[0];
        end else begin
          lru[touch_set][1] <= !touch_way[0];
        end
      end
    end
  end

  // check that a page sits in one way only
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert ($onehot0(way_match));
    end
  end

endmodule

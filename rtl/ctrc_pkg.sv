// Counter cache parameters

package ctrc_pkg;

  // sizing
  localparam int MSHR_ENTRIES = 8;
  localparam int MERGE_SLOTS = 4;
  localparam int ENTRY_BITS = 5;
  localparam int IN_QUEUE_DEPTH = 8;
  localparam int RSP_QUEUE_DEPTH = 6;
  localparam int REENC_TABLE_ENTRIES = 4;
  localparam int PARK_QUEUE_DEPTH = 128;

  // address fields
  localparam int LINE_BITS = 42;
  localparam int PAGE_BITS = 36;
  localparam int TAG_BITS = 28;
  localparam int SET_BITS = 6;
  localparam int REQ_TAG_BITS = 21;
  localparam int MAJOR_BITS = 64;
  localparam int MINOR_BITS = 7;
  localparam int BLOCK_BITS = 512;

  // outbound channel kinds
  localparam logic [1:0] OUT_FILL = 2'd0;
  localparam logic [1:0] OUT_EVICT = 2'd1;
  localparam logic [1:0] OUT_REENC = 2'd2;

  // statistics event bits
  localparam int STAT_HIT = 0;
  localparam int STAT_MISS = 1;
  localparam int STAT_MERGE = 2;
  localparam int STAT_EVICT = 3;
  localparam int STAT_RETRY = 4;
  localparam int STAT_OVERFLOW = 5;

  // fold the tag into two bits
  function automatic logic [1:0] fold_tag(input logic [TAG_BITS-1:0] tag);
    logic [1:0] folded;
    folded = 2'b00;
    for (int i = 0; i < TAG_BITS / 2; i++) begin
      folded = folded ^ tag[2*i +: 2];
    end
    return folded;
  endfunction

  // steer a page to its slice
  function automatic logic [1:0] slice_of(input logic [PAGE_BITS-1:0] page);
    return page[1:0] ^ fold_tag(page[35:8]);
  endfunction

endpackage

// Slice request types

package ctrc_slice_pkg;

  import ctrc_pkg::*;

  // request as carried through the slice
  typedef struct packed {
    logic port;
    logic write;
    logic [REQ_TAG_BITS-1:0] tag;
    logic [LINE_BITS-1:0] line;
  } request_t;

  // request held in a merge slot, its page kept once per entry
  typedef struct packed {
    logic port;
    logic write;
    logic [REQ_TAG_BITS-1:0] tag;
    logic [5:0] line;
  } slot_t;

  // where a request in the pipeline came from
  typedef enum logic [1:0] {
    SOURCE_INPUT = 2'd0,
    SOURCE_RETRY = 2'd1,
    SOURCE_REPLAY = 2'd2
  } source_t;

  // miss-status entry states
  typedef enum logic [1:0] {
    ENTRY_FREE = 2'd0,
    ENTRY_FILL = 2'd1,
    ENTRY_REENC = 2'd2,
    ENTRY_REPLAY = 2'd3
  } entry_state_t;

  localparam int WAYS = 4;
  localparam int SLOT_BITS = $clog2(MERGE_SLOTS + 1);
  localparam int SLOT_INDEX_BITS = $clog2(MERGE_SLOTS);
  localparam int INDEX_BITS = $clog2(MSHR_ENTRIES);
  localparam int CREDIT_BITS = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int RETRY_DEPTH = 4;
  localparam int MINOR_WORD_BITS = 128;
  localparam int MINORS_PER_WORD = 16;

  // fields of a line address
  localparam int PAGE_LSB = 6;
  localparam int SET_LSB = 8;
  localparam int TAG_LSB = 14;
  localparam int PAGE_SET_LSB = SET_LSB - PAGE_LSB;

endpackage

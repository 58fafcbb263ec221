// Counter cache slice

module ctrc_slice
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_port,
  input  logic [63:0]  in_data,
  output logic         rsp_valid,
  output logic         rsp_port,
  output logic [20:0]  rsp_tag,
  output logic [63:0]  rsp_major,
  output logic [6:0]   rsp_minor,
  input  logic [1:0]   rsp_credit,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [35:0]  out_page,
  output logic [4:0]   out_entry,
  output logic [5:0]   out_line,
  output logic [511:0] out_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_entry,
  input  logic [511:0] fill_data,
  input  logic         reenc_release,
  input  logic [4:0]   reenc_entry,
  output logic [5:0]   stat_event,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [8:0]   bist_fail,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // local reset
  logic rst_q;
  logic reset;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  assign reset = !rst_q;

  // The assertions also watch rst_n itself, so that they stop in the first cycle of a reset.
  // The port handshakes follow the registered reset alone: in that first cycle the top's logic,
  // reset at the same edge by the same synchronised reset, discards whatever crosses, and no
  // path runs from rst_n to a port.
  // A scan session scrambles the registers of the top and of the slice, so that what crosses
  // the ports after it means nothing until the next reset: the assertions stay off from the first
  // cycle with scan_en high until rst_n falls again. The flag feeds the assertions alone.
  logic out_of_reset;
  logic scan_seen;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scan_seen <= 1'b0;
    end else if (scan_en) begin
      scan_seen <= 1'b1;
    end
  end

  assign out_of_reset = rst_q && rst_n && !scan_seen;

  // Scan chains are stitched after placement, so the RTL only ties them off.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // entry arbitration
  logic                       replay_valid;
  request_t                   replay_request;
  logic [SLOT_INDEX_BITS-1:0] replay_slot;
  logic                       replay_busy;
  logic                       replay_take;
  logic                       retry_valid;
  logic                       retry_empty;
  request_t                   retry_top;
  logic [SLOT_INDEX_BITS-1:0] retry_top_place;
  logic                       retry_take;
  logic                       front_stop;
  logic                       hold;
  logic [2:0]                 return_port0;
  logic [2:0]                 return_port1;
  logic                       candidate_valid;
  logic [SET_BITS-1:0]        candidate_set;
  logic                       issue_valid;
  source_t                    issue_source;
  request_t                   issue_request;
  logic [SLOT_INDEX_BITS-1:0] issue_slot;

  // pipeline
  logic                       flush;
  logic                       pipeline_empty;
  logic                       tag_read_enable;
  logic [SET_BITS-1:0]        tag_read_set;
  logic                       compare_valid;
  logic [SET_BITS-1:0]        compare_set;
  logic [TAG_BITS-1:0]        compare_tag;
  logic                       hit;
  logic [1:0]                 hit_way;
  logic                       pipe_touch;
  logic [SET_BITS-1:0]        pipe_touch_set;
  logic [1:0]                 pipe_touch_way;
  logic                       pipe_mark;
  logic [SET_BITS-1:0]        pipe_mark_set;
  logic [1:0]                 pipe_mark_way;
  logic [PAGE_BITS-1:0]       match_page;
  logic                       match_valid;
  logic [MSHR_ENTRIES-1:0]    match_select;
  logic [MSHR_ENTRIES-1:0]    lookup_select;
  entry_state_t               lookup_state;
  logic [SLOT_BITS-1:0]       lookup_count;
  logic                       lookup_all_issued;
  logic                       free_valid;
  logic [INDEX_BITS-1:0]      free_index;
  logic [MSHR_ENTRIES-1:0]    free_select;
  logic                       free_spare;
  logic                       allocate;
  logic                       merge;
  logic [MSHR_ENTRIES-1:0]    update_select;
  request_t                   update_request;
  logic                       reenc_open;
  logic                       reenc_reuse;
  logic [INDEX_BITS-1:0]      reenc_index;
  logic [PAGE_BITS-1:0]       reenc_page;
  logic [1:0]                 reenc_way;
  logic [INDEX_BITS-1:0]      replay_index;
  logic                       replay_answer;
  logic                       replay_rewind;
  logic [SLOT_INDEX_BITS-1:0] replay_rewind_slot;
  logic                       read_valid;
  logic [7:0]                 read_address;
  logic [1:0]                 read_word;
  logic [3:0]                 read_minor;
  logic                       s3_active;
  logic                       s3_write;
  logic [7:0]                 s3_address;
  logic [1:0]                 s3_word;
  logic                       s4_write_back;
  logic                       s4_overflow;
  logic [MAJOR_BITS-1:0]      s4_major;
  logic [MINOR_BITS-1:0]      s4_minor;
  logic [3:0]                 retry_store;
  request_t                   retry_store_request [4];
  logic [3:0]                 retry_restore;
  logic [SLOT_INDEX_BITS-1:0] retry_restore_place [4];
  logic                       retry_in_flight;
  logic                       retry_wait;
  logic                       overflow_start;
  logic [5:0]                 overflow_line;
  logic [MAJOR_BITS-1:0]      overflow_major;
  logic                       event_hit;
  logic                       event_miss;
  logic                       event_merge;
  logic                       event_retry;
  logic                       event_overflow;

  // tag array
  logic                       touch;
  logic [SET_BITS-1:0]        touch_set;
  logic [1:0]                 touch_way;
  logic                       mark_dirty;
  logic [SET_BITS-1:0]        mark_set;
  logic [1:0]                 mark_way;
  logic [WAYS-1:0]            pinned;
  logic                       victim_blocked;
  logic [1:0]                 victim_way;
  logic                       victim_dirty;
  logic [TAG_BITS-1:0]        victim_tag;

  // miss-status table
  logic                       free_event;
  logic                       fill_request_valid;
  logic [INDEX_BITS-1:0]      fill_request_index;
  logic [PAGE_BITS-1:0]       fill_request_page;
  logic                       fill_request_taken;

  // sequences
  logic                       fill_busy;
  logic                       fill_reserve;
  logic [INDEX_BITS-1:0]      install_index;
  logic [PAGE_BITS-1:0]       install_page;
  logic                       install_done;
  logic [SET_BITS-1:0]        install_set;
  logic                       install_read;
  logic                       install_write;
  logic [1:0]                 install_way;
  logic [TAG_BITS-1:0]        install_tag;
  logic [7:0]                 fill_block_address;
  logic                       evict_capture;
  logic [PAGE_BITS-1:0]       evict_page;
  logic                       overflow_busy;
  logic                       overflow_reserve;
  logic                       overflow_read;
  logic                       overflow_write;
  logic [7:0]                 overflow_block_address;
  logic [MAJOR_BITS-1:0]      overflow_new_major;
  logic                       overflow_answer;
  logic                       overflow_mark;
  logic [SET_BITS-1:0]        overflow_mark_set;
  logic [1:0]                 overflow_mark_way;
  logic                       message_capture;
  logic [PAGE_BITS-1:0]       message_page;
  logic [5:0]                 message_line;
  logic [INDEX_BITS-1:0]      message_index;

  // data array
  logic                       block_read;
  logic                       block_write;
  logic [7:0]                 block_address;
  logic [BLOCK_BITS-1:0]      block_wdata;
  logic [BLOCK_BITS-1:0]      block_rdata;
  logic                       buffers_empty;
  logic                       out_busy;
  logic [1:0]                 capture_kind;

  // memory BIST
  logic [3:0]                 tag_test_active;
  logic [3:0]                 tag_test_read;
  logic [3:0]                 tag_test_write;
  logic [3:0][5:0]            tag_test_address;
  logic [3:0][27:0]           tag_test_wdata;
  logic [3:0][27:0]           tag_test_rdata;
  logic                       major_test_active;
  logic                       major_test_read;
  logic                       major_test_write;
  logic [7:0]                 major_test_address;
  logic [63:0]                major_test_wdata;
  logic [63:0]                major_test_rdata;
  logic [3:0]                 minor_test_active;
  logic [3:0]                 minor_test_read;
  logic [3:0]                 minor_test_write;
  logic [3:0][7:0]            minor_test_address;
  logic [3:0][127:0]          minor_test_wdata;
  logic [3:0][127:0]          minor_test_rdata;

  assign front_stop = flush || fill_busy || overflow_busy || bist_busy;

  ctrc_slice_entry u_entry (
    .clk             (core_clk),
    .reset           (reset),
    .out_of_reset    (out_of_reset),
    .bist_busy       (bist_busy),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_port         (in_port),
    .in_data         (in_data),
    .replay_valid    (replay_valid),
    .replay_request  (replay_request),
    .replay_slot     (replay_slot),
    .replay_busy     (replay_busy),
    .replay_take     (replay_take),
    .retry_valid     (retry_valid),
    .retry_empty     (retry_empty),
    .retry_request   (retry_top),
    .retry_place     (retry_top_place),
    .retry_take      (retry_take),
    .front_stop      (front_stop),
    .hold            (hold),
    .rsp_credit      (rsp_credit),
    .return_port0    (return_port0),
    .return_port1    (return_port1),
    .candidate_valid (candidate_valid),
    .candidate_set   (candidate_set),
    .issue_valid     (issue_valid),
    .issue_source    (issue_source),
    .issue_request   (issue_request),
    .issue_slot      (issue_slot)
  );

  ctrc_slice_pipe u_pipe (
    .clk                (core_clk),
    .reset              (reset),
    .reset_in           (!rst_n),
    .out_of_reset       (out_of_reset),
    .issue_valid        (issue_valid),
    .issue_source       (issue_source),
    .issue_request      (issue_request),
    .issue_slot         (issue_slot),
    .candidate_valid    (candidate_valid),
    .candidate_set      (candidate_set),
    .flush              (flush),
    .pipeline_empty     (pipeline_empty),
    .tag_read_enable    (tag_read_enable),
    .tag_read_set       (tag_read_set),
    .compare_valid      (compare_valid),
    .compare_set        (compare_set),
    .compare_tag        (compare_tag),
    .hit                (hit),
    .hit_way            (hit_way),
    .touch              (pipe_touch),
    .touch_set          (pipe_touch_set),
    .touch_way          (pipe_touch_way),
    .mark_dirty         (pipe_mark),
    .mark_set           (pipe_mark_set),
    .mark_way           (pipe_mark_way),
    .match_page         (match_page),
    .match_valid        (match_valid),
    .match_select       (match_select),
    .lookup_select      (lookup_select),
    .lookup_state       (lookup_state),
    .lookup_count       (lookup_count),
    .lookup_all_issued  (lookup_all_issued),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .free_select        (free_select),
    .free_spare         (free_spare),
    .allocate           (allocate),
    .merge              (merge),
    .update_select      (update_select),
    .update_request     (update_request),
    .reenc_open         (reenc_open),
    .reenc_reuse        (reenc_reuse),
    .reenc_index        (reenc_index),
    .reenc_page         (reenc_page),
    .reenc_way          (reenc_way),
    .replay_index       (replay_index),
    .replay_answer      (replay_answer),
    .replay_rewind      (replay_rewind),
    .replay_rewind_slot (replay_rewind_slot),
    .hold               (hold),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .read_word          (read_word),
    .read_minor         (read_minor),
    .s3_active          (s3_active),
    .s3_write           (s3_write),
    .s3_address         (s3_address),
    .s3_word            (s3_word),
    .s4_write_back      (s4_write_back),
    .s4_overflow        (s4_overflow),
    .s4_major           (s4_major),
    .s4_minor           (s4_minor),
    .retry_store        (retry_store),
    .retry_request      (retry_store_request),
    .retry_restore      (retry_restore),
    .retry_place        (retry_restore_place),
    .retry_in_flight    (retry_in_flight),
    .retry_wait         (retry_wait),
    .return_port0       (return_port0),
    .return_port1       (return_port1),
    .overflow_start     (overflow_start),
    .overflow_line      (overflow_line),
    .overflow_major     (overflow_major),
    .overflow_new_major (overflow_new_major),
    .overflow_answer    (overflow_answer),
    .rsp_valid          (rsp_valid),
    .rsp_port           (rsp_port),
    .rsp_tag            (rsp_tag),
    .rsp_major          (rsp_major),
    .rsp_minor          (rsp_minor),
    .event_hit          (event_hit),
    .event_miss         (event_miss),
    .event_merge        (event_merge),
    .event_retry        (event_retry),
    .event_overflow     (event_overflow)
  );

  // share the tag array between the pipeline and the install
  assign touch = pipe_touch || install_write;
  assign touch_set = install_write ? install_set : pipe_touch_set;
  assign touch_way = install_write ? install_way : pipe_touch_way;
  assign mark_dirty = pipe_mark || overflow_mark;
  assign mark_set = overflow_mark ? overflow_mark_set : pipe_mark_set;
  assign mark_way = overflow_mark ? overflow_mark_way : pipe_mark_way;

  ctrc_slice_tags u_tags (
    .clk            (core_clk),
    .reset          (reset),
    .out_of_reset   (out_of_reset),
    .read_enable    (tag_read_enable),
    .read_set       (tag_read_set),
    .compare_valid  (compare_valid),
    .compare_set    (compare_set),
    .compare_tag    (compare_tag),
    .hit            (hit),
    .hit_way        (hit_way),
    .touch          (touch),
    .touch_set      (touch_set),
    .touch_way      (touch_way),
    .mark_dirty     (mark_dirty),
    .mark_set       (mark_set),
    .mark_way       (mark_way),
    .install_set    (install_set),
    .pinned         (pinned),
    .victim_blocked (victim_blocked),
    .victim_way     (victim_way),
    .victim_dirty   (victim_dirty),
    .install_read   (install_read),
    .install_write  (install_write),
    .install_way    (install_way),
    .install_tag    (install_tag),
    .victim_tag     (victim_tag),
    .test_active    (tag_test_active),
    .test_read      (tag_test_read),
    .test_write     (tag_test_write),
    .test_address   (tag_test_address),
    .test_wdata     (tag_test_wdata),
    .test_rdata     (tag_test_rdata)
  );

  // share the data array between the pipeline and the sequences
  assign block_read = install_read || overflow_read;
  assign block_write = install_write || overflow_write;
  assign block_address = fill_reserve ? fill_block_address : overflow_block_address;
  assign block_wdata = install_write ? fill_data : {{(BLOCK_BITS - MAJOR_BITS){1'b0}}, overflow_new_major};

  ctrc_slice_data u_data (
    .clk                (core_clk),
    .reset              (reset),
    .out_of_reset       (out_of_reset),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .read_word          (read_word),
    .read_minor         (read_minor),
    .hold               (hold),
    .s3_valid           (s3_active),
    .s3_write           (s3_write),
    .s3_address         (s3_address),
    .s3_word            (s3_word),
    .s4_write_back      (s4_write_back),
    .s4_overflow        (s4_overflow),
    .s4_major           (s4_major),
    .s4_minor           (s4_minor),
    .block_read         (block_read),
    .block_write        (block_write),
    .block_address      (block_address),
    .block_wdata        (block_wdata),
    .block_rdata        (block_rdata),
    .buffers_empty      (buffers_empty),
    .major_test_active  (major_test_active),
    .major_test_read    (major_test_read),
    .major_test_write   (major_test_write),
    .major_test_address (major_test_address),
    .major_test_wdata   (major_test_wdata),
    .major_test_rdata   (major_test_rdata),
    .minor_test_active  (minor_test_active),
    .minor_test_read    (minor_test_read),
    .minor_test_write   (minor_test_write),
    .minor_test_address (minor_test_address),
    .minor_test_wdata   (minor_test_wdata),
    .minor_test_rdata   (minor_test_rdata)
  );

  ctrc_slice_mshr u_mshr (
    .clk                (core_clk),
    .reset              (reset),
    .out_of_reset       (out_of_reset),
    .match_page         (match_page),
    .match_valid        (match_valid),
    .match_select       (match_select),
    .lookup_select      (lookup_select),
    .lookup_state       (lookup_state),
    .lookup_count       (lookup_count),
    .lookup_all_issued  (lookup_all_issued),
    .free_valid         (free_valid),
    .free_index         (free_index),
    .free_select        (free_select),
    .free_spare         (free_spare),
    .allocate           (allocate),
    .merge              (merge),
    .update_select      (update_select),
    .update_request     (update_request),
    .reenc_open         (reenc_open),
    .reenc_reuse        (reenc_reuse),
    .reenc_index        (reenc_index),
    .reenc_page         (reenc_page),
    .reenc_way          (reenc_way),
    .release_valid      (reenc_release),
    .release_index      (INDEX_BITS'(reenc_entry)),
    .install_busy       (fill_busy),
    .install_done       (install_done),
    .install_index      (install_index),
    .install_way        (install_way),
    .install_page       (install_page),
    .pin_set            (install_set),
    .pinned             (pinned),
    .replay_valid       (replay_valid),
    .replay_request     (replay_request),
    .replay_slot        (replay_slot),
    .replay_busy        (replay_busy),
    .replay_index       (replay_index),
    .replay_take        (replay_take),
    .replay_answer      (replay_answer),
    .replay_rewind      (replay_rewind),
    .replay_rewind_slot (replay_rewind_slot),
    .fill_request_valid (fill_request_valid),
    .fill_request_index (fill_request_index),
    .fill_request_page  (fill_request_page),
    .fill_request_taken (fill_request_taken),
    .free_event         (free_event)
  );

  ctrc_slice_retry u_retry (
    .clk           (core_clk),
    .reset         (reset),
    .out_of_reset  (out_of_reset),
    .store         (retry_store),
    .store_request (retry_store_request),
    .restore       (retry_restore),
    .restore_place (retry_restore_place),
    .in_flight     (retry_in_flight),
    .pop           (retry_take),
    .wait_set      (retry_wait),
    .wait_clear    (free_event),
    .valid         (retry_valid),
    .empty         (retry_empty),
    .top_request   (retry_top),
    .top_place     (retry_top_place)
  );

  ctrc_slice_fill u_fill (
    .clk            (core_clk),
    .reset          (reset),
    .out_of_reset   (out_of_reset),
    .slice_id       (slice_id),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .pipeline_empty (pipeline_empty),
    .overflow_busy  (overflow_busy),
    .replay_busy    (replay_busy),
    .bist_busy      (bist_busy),
    .free_event     (free_event),
    .buffers_empty  (buffers_empty),
    .out_busy       (out_busy),
    .busy           (fill_busy),
    .reserve        (fill_reserve),
    .install_index  (install_index),
    .install_page   (install_page),
    .install_done   (install_done),
    .install_set    (install_set),
    .victim_blocked (victim_blocked),
    .victim_way     (victim_way),
    .victim_dirty   (victim_dirty),
    .victim_tag     (victim_tag),
    .install_read   (install_read),
    .install_write  (install_write),
    .install_way    (install_way),
    .install_tag    (install_tag),
    .block_address  (fill_block_address),
    .evict_capture  (evict_capture),
    .evict_page     (evict_page)
  );

  ctrc_slice_overflow u_overflow (
    .clk             (core_clk),
    .reset           (reset),
    .out_of_reset    (out_of_reset),
    .start           (overflow_start),
    .start_page      (reenc_page),
    .start_way       (reenc_way),
    .start_line      (overflow_line),
    .start_index     (reenc_index),
    .start_major     (overflow_major),
    .buffers_empty   (buffers_empty),
    .out_busy        (out_busy),
    .busy            (overflow_busy),
    .reserve         (overflow_reserve),
    .block_read      (overflow_read),
    .block_write     (overflow_write),
    .block_address   (overflow_block_address),
    .new_major       (overflow_new_major),
    .answer          (overflow_answer),
    .mark_dirty      (overflow_mark),
    .mark_set        (overflow_mark_set),
    .mark_way        (overflow_mark_way),
    .message_capture (message_capture),
    .message_page    (message_page),
    .message_line    (message_line),
    .message_index   (message_index)
  );

  assign capture_kind = evict_capture ? OUT_EVICT : OUT_REENC;

  ctrc_slice_out u_out (
    .clk                (core_clk),
    .reset              (reset),
    .out_of_reset       (out_of_reset),
    .reserve            (fill_reserve || overflow_reserve),
    .capture            (evict_capture || message_capture),
    .capture_kind       (capture_kind),
    .capture_page       (evict_capture ? evict_page : message_page),
    .capture_index      (evict_capture ? '0 : message_index),
    .capture_line       (evict_capture ? '0 : message_line),
    .capture_data       (block_rdata),
    .fill_request_valid (fill_request_valid),
    .fill_request_index (fill_request_index),
    .fill_request_page  (fill_request_page),
    .fill_request_taken (fill_request_taken),
    .busy               (out_busy),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_kind           (out_kind),
    .out_page           (out_page),
    .out_entry          (out_entry),
    .out_line           (out_line),
    .out_data           (out_data)
  );

  // check the entry numbers given by the top
  always @(posedge core_clk) begin
    if (out_of_reset) begin
      assert (!reenc_release || (reenc_entry < 5'(MSHR_ENTRIES)));
    end
  end

  // register the statistics pulses
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stat_event <= '0;
    end else begin
      stat_event[STAT_HIT] <= event_hit;
      stat_event[STAT_MISS] <= event_miss;
      stat_event[STAT_MERGE] <= event_merge;
      stat_event[STAT_EVICT] <= evict_capture;
      stat_event[STAT_RETRY] <= event_retry;
      stat_event[STAT_OVERFLOW] <= event_overflow;
    end
  end

  ctrc_slice_bist u_bist (
    .clk           (core_clk),
    .reset         (reset),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .tag_active    (tag_test_active),
    .tag_read      (tag_test_read),
    .tag_write     (tag_test_write),
    .tag_address   (tag_test_address),
    .tag_wdata     (tag_test_wdata),
    .tag_rdata     (tag_test_rdata),
    .major_active  (major_test_active),
    .major_read    (major_test_read),
    .major_write   (major_test_write),
    .major_address (major_test_address),
    .major_wdata   (major_test_wdata),
    .major_rdata   (major_test_rdata),
    .minor_active  (minor_test_active),
    .minor_read    (minor_test_read),
    .minor_write   (minor_test_write),
    .minor_address (minor_test_address),
    .minor_wdata   (minor_test_wdata),
    .minor_rdata   (minor_test_rdata)
  );

endmodule

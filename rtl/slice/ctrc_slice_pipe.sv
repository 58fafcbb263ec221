// Slice hit pipeline

module ctrc_slice_pipe
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_in,
  input  logic                         out_of_reset,
  // stage 1 load
  input  logic                         issue_valid,
  input  source_t                      issue_source,
  input  request_t                     issue_request,
  input  logic [SLOT_INDEX_BITS-1:0]   issue_slot,
  input  logic                         candidate_valid,
  input  logic [SET_BITS-1:0]          candidate_set,
  output logic                         flush,
  output logic                         pipeline_empty,
  // tag array
  output logic                         tag_read_enable,
  output logic [SET_BITS-1:0]          tag_read_set,
  output logic                         compare_valid,
  output logic [SET_BITS-1:0]          compare_set,
  output logic [TAG_BITS-1:0]          compare_tag,
  input  logic                         hit,
  input  logic [1:0]                   hit_way,
  output logic                         touch,
  output logic [SET_BITS-1:0]          touch_set,
  output logic [1:0]                   touch_way,
  output logic                         mark_dirty,
  output logic [SET_BITS-1:0]          mark_set,
  output logic [1:0]                   mark_way,
  // miss-status table
  output logic [PAGE_BITS-1:0]         match_page,
  input  logic                         match_valid,
  input  logic [MSHR_ENTRIES-1:0]      match_select,
  output logic [MSHR_ENTRIES-1:0]      lookup_select,
  input  entry_state_t                 lookup_state,
  input  logic [SLOT_BITS-1:0]         lookup_count,
  input  logic                         lookup_all_issued,
  input  logic                         free_valid,
  input  logic [INDEX_BITS-1:0]        free_index,
  input  logic [MSHR_ENTRIES-1:0]      free_select,
  input  logic                         free_spare,
  output logic                         allocate,
  output logic                         merge,
  output logic [MSHR_ENTRIES-1:0]      update_select,
  output request_t                     update_request,
  output logic                         reenc_open,
  output logic                         reenc_reuse,
  output logic [INDEX_BITS-1:0]        reenc_index,
  output logic [PAGE_BITS-1:0]         reenc_page,
  output logic [1:0]                   reenc_way,
  input  logic [INDEX_BITS-1:0]        replay_index,
  output logic                         replay_answer,
  output logic                         replay_rewind,
  output logic [SLOT_INDEX_BITS-1:0]   replay_rewind_slot,
  // data array
  input  logic                         hold,
  output logic                         read_valid,
  output logic [7:0]                   read_address,
  output logic [1:0]                   read_word,
  output logic [3:0]                   read_minor,
  output logic                         s3_active,
  output logic                         s3_write,
  output logic [7:0]                   s3_address,
  output logic [1:0]                   s3_word,
  output logic                         s4_write_back,
  input  logic                         s4_overflow,
  input  logic [MAJOR_BITS-1:0]        s4_major,
  input  logic [MINOR_BITS-1:0]        s4_minor,
  // retry queue and credits
  output logic [3:0]                   retry_store,
  output request_t                     retry_request [4],
  output logic [3:0]                   retry_restore,
  output logic [SLOT_INDEX_BITS-1:0]   retry_place [4],
  output logic                         retry_in_flight,
  output logic                         retry_wait,
  output logic [2:0]                   return_port0,
  output logic [2:0]                   return_port1,
  // overflow handler
  output logic                         overflow_start,
  output logic [5:0]                   overflow_line,
  output logic [MAJOR_BITS-1:0]        overflow_major,
  input  logic [MAJOR_BITS-1:0]        overflow_new_major,
  input  logic                         overflow_answer,
  // response
  output logic                         rsp_valid,
  output logic                         rsp_port,
  output logic [REQ_TAG_BITS-1:0]      rsp_tag,
  output logic [MAJOR_BITS-1:0]        rsp_major,
  output logic [MINOR_BITS-1:0]        rsp_minor,
  // statistics
  output logic                         event_hit,
  output logic                         event_miss,
  output logic                         event_merge,
  output logic                         event_retry,
  output logic                         event_overflow
);

  // stage registers
  logic                         s1_valid;
  source_t                      s1_source;
  request_t                     s1_request;
  logic [SLOT_INDEX_BITS-1:0]   s1_slot;

  logic                         s2_valid;
  source_t                      s2_source;
  request_t                     s2_request;
  logic [SLOT_INDEX_BITS-1:0]   s2_slot;
  logic                         s2_hit;
  logic [1:0]                   s2_way;
  logic [MSHR_ENTRIES-1:0]      s2_match_select;

  logic                         s3_valid;
  logic                         s3_failed;
  source_t                      s3_source;
  request_t                     s3_request;
  logic [SLOT_INDEX_BITS-1:0]   s3_slot;
  logic [1:0]                   s3_way;

  logic                         s4_valid;
  source_t                      s4_source;
  request_t                     s4_request;
  logic [SLOT_INDEX_BITS-1:0]   s4_slot;
  logic [1:0]                   s4_way;

  logic                         overflow_flush;
  logic                         overflow_with_entry;
  logic                         overflow_without_entry;
  logic                         fail_flush;
  logic                         s4_flush;
  logic                         s4_answer;
  logic [2:0]                   return_next0;
  logic [2:0]                   return_next1;
  logic                         s2_replay;
  logic                         s2_matched;
  logic                         s2_effective_match;
  logic                         s2_proceed;
  logic                         s2_merge;
  logic                         s2_allocate;
  logic                         s2_fail;
  logic                         s2_act;
  logic                         s1_forward;
  logic [MSHR_ENTRIES-1:0]      s1_match_select;
  logic [3:0]                   flushed;
  source_t                      flushed_source [4];
  logic [SLOT_INDEX_BITS-1:0]   flushed_slot [4];
  logic                         rsp_valid_q;
  logic                         overflow_port;
  logic [REQ_TAG_BITS-1:0]      overflow_tag;

  // decide the overflow in stage 4
  assign overflow_flush = s4_valid && s4_overflow;
  assign overflow_with_entry = overflow_flush && ((s4_source == SOURCE_REPLAY) || free_spare);
  assign overflow_without_entry = overflow_flush && !overflow_with_entry;

  // A request that failed in stage 2 moves on to stage 3 marked, and is flushed from there with everything behind it and the older request in stage 4, so the flush comes from registers.
  assign fail_flush = s3_valid && s3_failed;
  assign s4_flush = s4_valid && (overflow_flush ? overflow_without_entry : fail_flush);
  assign s4_answer = s4_valid && !s4_flush;

  // classify stage 2
  assign lookup_select = s2_match_select;
  assign s2_replay = (s2_source == SOURCE_REPLAY);
  assign s2_matched = (lookup_state != ENTRY_FREE);
  assign s2_effective_match = s2_matched && !s2_replay && !((lookup_state == ENTRY_REPLAY) && lookup_all_issued && s2_hit);
  assign s2_proceed = s2_replay || (!s2_effective_match && s2_hit);
  assign s2_merge = s2_effective_match && (lookup_count < SLOT_BITS'(MERGE_SLOTS));
  assign s2_allocate = !s2_replay && !s2_effective_match && !s2_hit && free_valid;
  assign s2_fail = !s2_proceed && !s2_merge && !s2_allocate;
  assign flush = overflow_flush || fail_flush;
  assign s2_act = s2_valid && !flush && !hold;

  assign allocate = s2_act && s2_allocate;
  assign merge = s2_act && s2_merge;
  assign update_select = s2_allocate ? free_select : s2_match_select;
  assign update_request = s2_request;
  assign touch = s2_act && s2_proceed;
  assign touch_set = s2_request.line[SET_LSB +: SET_BITS];
  assign touch_way = s2_way;

  // A miss allocating in stage 2 is seen by the same page in stage 1.
  assign match_page = s1_request.line[LINE_BITS-1:PAGE_LSB];
  assign s1_forward = allocate && (s1_request.line[LINE_BITS-1:PAGE_LSB] == s2_request.line[LINE_BITS-1:PAGE_LSB]);
  assign s1_match_select = s1_forward ? free_select : match_select;

  // read the tags for the next stage 1, or again for a held one
  assign tag_read_enable = hold ? s1_valid : candidate_valid;
  assign tag_read_set = hold ? s1_request.line[SET_LSB +: SET_BITS] : candidate_set;
  assign compare_valid = s1_valid;
  assign compare_set = s1_request.line[SET_LSB +: SET_BITS];
  assign compare_tag = s1_request.line[LINE_BITS-1:TAG_LSB];

  // read the data macros from stage 2
  assign read_valid = s2_valid && s2_hit;
  assign read_address = {s2_request.line[SET_LSB +: SET_BITS], s2_way};
  assign read_word = s2_request.line[5:4];
  assign read_minor = s2_request.line[3:0];

  assign s3_active = s3_valid;
  assign s3_write = s3_request.write;
  assign s3_address = {s3_request.line[SET_LSB +: SET_BITS], s3_way};
  assign s3_word = s3_request.line[5:4];

  assign s4_write_back = s4_valid && s4_request.write && !s4_overflow && !fail_flush;
  assign mark_dirty = s4_write_back;
  assign mark_set = s4_request.line[SET_LSB +: SET_BITS];
  assign mark_way = s4_way;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      if (flush) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
        s3_valid <= 1'b0;
      end else if (hold) begin
        s3_valid <= 1'b0;
      end else begin
        s1_valid <= issue_valid;
        s2_valid <= s1_valid;
        s3_valid <= s2_act && (s2_proceed || s2_fail);
      end
      s4_valid <= s3_valid && !flush;
    end
  end

  // stage contents
  always_ff @(posedge clk) begin
    if (!hold) begin
      s1_source <= issue_source;
      s1_request <= issue_request;
      s1_slot <= issue_slot;
      s2_source <= s1_source;
      s2_request <= s1_request;
      s2_slot <= s1_slot;
      s2_hit <= hit;
      s2_way <= hit_way;
      s2_match_select <= s1_match_select;
    end
    s3_failed <= s2_fail;
    s3_source <= s2_source;
    s3_request <= s2_request;
    s3_slot <= s2_slot;
    s3_way <= s2_way;
    s4_source <= s3_source;
    s4_request <= s3_request;
    s4_slot <= s3_slot;
    s4_way <= s3_way;
  end

  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid;

  // return flushed requests to their sources, oldest first
  assign flushed[3] = s4_flush;
  assign flushed[2] = flush && s3_valid;
  assign flushed[1] = flush && s2_valid;
  assign flushed[0] = flush && s1_valid;
  assign flushed_source[3] = s4_source;
  assign flushed_source[2] = s3_source;
  assign flushed_source[1] = s2_source;
  assign flushed_source[0] = s1_source;
  assign flushed_slot[3] = s4_slot;
  assign flushed_slot[2] = s3_slot;
  assign flushed_slot[1] = s2_slot;
  assign flushed_slot[0] = s1_slot;
  assign retry_request[3] = s4_request;
  assign retry_request[2] = s3_request;
  assign retry_request[1] = s2_request;
  assign retry_request[0] = s1_request;

  assign retry_place = flushed_slot;
  assign retry_in_flight = (s1_valid && (s1_source == SOURCE_RETRY)) || (s2_valid && (s2_source == SOURCE_RETRY)) || (s3_valid && (s3_source == SOURCE_RETRY)) || (s4_valid && (s4_source == SOURCE_RETRY));

  always_comb begin
    replay_rewind = 1'b0;
    replay_rewind_slot = '0;
    for (int stage = 0; stage < 4; stage++) begin
      retry_store[stage] = flushed[stage] && (flushed_source[stage] == SOURCE_INPUT);
      retry_restore[stage] = flushed[stage] && (flushed_source[stage] == SOURCE_RETRY);
      if (flushed[stage] && (flushed_source[stage] == SOURCE_REPLAY)) begin
        replay_rewind = 1'b1;
        replay_rewind_slot = flushed_slot[stage];
      end
    end
  end

  assign retry_wait = fail_flush || overflow_without_entry;

  // give back the credit of every pass that ends without a response, one cycle later
  always_comb begin
    return_next0 = '0;
    return_next1 = '0;
    if (flushed[3]) begin
      return_next0 = return_next0 + 3'(!s4_request.port);
      return_next1 = return_next1 + 3'(s4_request.port);
    end
    if (flushed[2]) begin
      return_next0 = return_next0 + 3'(!s3_request.port);
      return_next1 = return_next1 + 3'(s3_request.port);
    end
    if (flushed[1] || merge || allocate) begin
      return_next0 = return_next0 + 3'(!s2_request.port);
      return_next1 = return_next1 + 3'(s2_request.port);
    end
    if (flushed[0]) begin
      return_next0 = return_next0 + 3'(!s1_request.port);
      return_next1 = return_next1 + 3'(s1_request.port);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_port0 <= '0;
      return_port1 <= '0;
    end else begin
      return_port0 <= return_next0;
      return_port1 <= return_next1;
    end
  end

  // open the re-encryption entry
  assign reenc_open = overflow_with_entry;
  assign reenc_reuse = (s4_source == SOURCE_REPLAY);
  assign reenc_index = reenc_reuse ? replay_index : free_index;
  assign reenc_page = s4_request.line[LINE_BITS-1:PAGE_LSB];
  assign reenc_way = s4_way;
  assign overflow_start = overflow_with_entry;
  assign overflow_line = s4_request.line[5:0];
  assign overflow_major = s4_major;
  assign replay_answer = s4_answer && (s4_source == SOURCE_REPLAY);

  // The overflowing write is answered by the handler once it has the new major. The front is stopped until then, so stage 4 is empty.
  always_ff @(posedge clk) begin
    if (overflow_with_entry) begin
      overflow_port <= s4_request.port;
      overflow_tag <= s4_request.tag;
    end
  end

  // Clear the response at the edge that loads the reset register as well, so that it drops
  // from the edge after rst_n falls and leaves the slice straight from this flop. The top's
  // response merge spends most of the cycle behind rsp_valid.
  always_ff @(posedge clk) begin
    if (reset || reset_in) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= (s4_answer && !s4_overflow) || overflow_answer;
    end
  end

  assign rsp_valid = rsp_valid_q;

  always_ff @(posedge clk) begin
    if (overflow_answer) begin
      rsp_port <= overflow_port;
      rsp_tag <= overflow_tag;
      rsp_major <= overflow_new_major;
      rsp_minor <= '0;
    end else begin
      rsp_port <= s4_request.port;
      rsp_tag <= s4_request.tag;
      rsp_major <= s4_major;
      rsp_minor <= s4_minor;
    end
  end

  assign event_hit = s4_answer && (s4_source != SOURCE_REPLAY);
  assign event_miss = allocate;
  assign event_merge = merge;
  assign event_retry = retry_wait;
  assign event_overflow = overflow_with_entry;

  // check the hazards the pipeline relies on
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert (!(s2_valid && s2_replay && !s2_hit));
      assert (!(s2_valid && s2_hit && s2_matched && (lookup_state == ENTRY_FILL)));
      assert (!(overflow_without_entry && (s4_source == SOURCE_REPLAY)));
      assert (!(overflow_answer && s4_valid));
      assert (!(s1_valid && s1_forward && match_valid));
    end
  end

endmodule

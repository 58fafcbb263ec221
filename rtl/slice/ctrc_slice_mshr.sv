// Slice miss-status table

module ctrc_slice_mshr
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         out_of_reset,
  // stage 1 match
  input  logic [PAGE_BITS-1:0]         match_page,
  output logic                         match_valid,
  output logic [MSHR_ENTRIES-1:0]      match_select,
  // stage 2 lookup, one-hot
  input  logic [MSHR_ENTRIES-1:0]      lookup_select,
  output entry_state_t                 lookup_state,
  output logic [SLOT_BITS-1:0]         lookup_count,
  output logic                         lookup_all_issued,
  output logic                         free_valid,
  output logic [INDEX_BITS-1:0]        free_index,
  output logic [MSHR_ENTRIES-1:0]      free_select,
  output logic                         free_spare,
  // allocate and merge
  input  logic                         allocate,
  input  logic                         merge,
  input  logic [MSHR_ENTRIES-1:0]      update_select,
  input  request_t                     update_request,
  // re-encryption entry
  input  logic                         reenc_open,
  input  logic                         reenc_reuse,
  input  logic [INDEX_BITS-1:0]        reenc_index,
  input  logic [PAGE_BITS-1:0]         reenc_page,
  input  logic [1:0]                   reenc_way,
  input  logic                         release_valid,
  input  logic [INDEX_BITS-1:0]        release_index,
  // install
  input  logic                         install_busy,
  input  logic                         install_done,
  input  logic [INDEX_BITS-1:0]        install_index,
  input  logic [1:0]                   install_way,
  output logic [PAGE_BITS-1:0]         install_page,
  input  logic [SET_BITS-1:0]          pin_set,
  output logic [WAYS-1:0]              pinned,
  // replay
  output logic                         replay_valid,
  output request_t                     replay_request,
  output logic [SLOT_INDEX_BITS-1:0]   replay_slot,
  output logic                         replay_busy,
  output logic [INDEX_BITS-1:0]        replay_index,
  input  logic                         replay_take,
  input  logic                         replay_answer,
  input  logic                         replay_rewind,
  input  logic [SLOT_INDEX_BITS-1:0]   replay_rewind_slot,
  // fill requests
  output logic                         fill_request_valid,
  output logic [INDEX_BITS-1:0]        fill_request_index,
  output logic [PAGE_BITS-1:0]         fill_request_page,
  input  logic                         fill_request_taken,
  output logic                         free_event
);

  entry_state_t           state [MSHR_ENTRIES];
  logic [PAGE_BITS-1:0]   page [MSHR_ENTRIES];
  logic [1:0]             way [MSHR_ENTRIES];
  logic [MSHR_ENTRIES-1:0] need_fill;
  logic [SLOT_BITS-1:0]   count [MSHR_ENTRIES];
  logic [SLOT_BITS-1:0]   head [MSHR_ENTRIES];
  slot_t                  slot [MSHR_ENTRIES][MERGE_SLOTS];

  logic                   replay_active;
  logic [INDEX_BITS-1:0]  replay_entry;
  logic [SLOT_BITS-1:0]   replay_issue;

  logic [MSHR_ENTRIES-1:0] page_match;
  logic [MSHR_ENTRIES-1:0] free_entry;
  logic [MSHR_ENTRIES-1:0] replay_entry_waiting;
  logic [MSHR_ENTRIES-1:0] fill_waiting;
  logic                    replay_waiting;
  logic [INDEX_BITS-1:0]   replay_next;
  logic                    replay_finish;
  logic                    free_one;
  logic [1:0]              lookup_bits;
  logic                    free_two;
  slot_t                   update_slot;
  slot_t                   issue_slot;
  logic [INDEX_BITS-1:0]   page_index;
  logic [PAGE_BITS-1:0]    selected_page;

  // compare the stage 1 page with every busy entry
  always_comb begin
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      page_match[entry] = (state[entry] != ENTRY_FREE) && (page[entry] == match_page);
      free_entry[entry] = (state[entry] == ENTRY_FREE);
      replay_entry_waiting[entry] = (state[entry] == ENTRY_REPLAY);
      fill_waiting[entry] = need_fill[entry] && (state[entry] == ENTRY_FILL);
    end
  end

  always_comb begin
    free_index = '0;
    free_select = '0;
    replay_next = '0;
    fill_request_index = '0;
    for (int entry = MSHR_ENTRIES - 1; entry >= 0; entry--) begin
      if (free_entry[entry]) begin
        free_index = INDEX_BITS'(entry);
        free_select = MSHR_ENTRIES'(1) << entry;
      end
      if (replay_entry_waiting[entry]) begin
        replay_next = INDEX_BITS'(entry);
      end
      if (fill_waiting[entry]) begin
        fill_request_index = INDEX_BITS'(entry);
      end
    end
  end

  assign match_valid = |page_match;
  assign match_select = page_match;
  assign free_valid = |free_entry;

  // At most one entry is allocated per cycle, so two free entries in the last cycle leave one now. The overflow decision uses this registered flag.
  always_comb begin
    free_one = 1'b0;
    free_two = 1'b0;
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      free_two = free_two || (free_one && free_entry[entry]);
      free_one = free_one || free_entry[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_spare <= 1'b0;
    end else begin
      free_spare <= free_two;
    end
  end
  assign replay_waiting = |replay_entry_waiting;
  assign fill_request_valid = |fill_waiting;
  assign fill_request_page = page[fill_request_index];

  // look up the entry named by stage 2
  always_comb begin
    lookup_bits = '0;
    lookup_count = '0;
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      if (lookup_select[entry]) begin
        lookup_bits = lookup_bits | state[entry];
        lookup_count = lookup_count | count[entry];
      end
    end
  end

  assign lookup_state = entry_state_t'(lookup_bits);
  assign lookup_all_issued = replay_active && lookup_select[replay_entry] && (replay_issue == lookup_count);

  // pin the ways whose pages wait for re-encryption or replay
  always_comb begin
    pinned = '0;
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      if (((state[entry] == ENTRY_REENC) || (state[entry] == ENTRY_REPLAY)) && (page[entry][PAGE_SET_LSB +: SET_BITS] == pin_set)) begin
        pinned[way[entry]] = 1'b1;
      end
    end
  end

  // Install and replay never overlap, so they share one read of the page array.
  assign page_index = replay_active ? replay_entry : install_index;
  assign selected_page = page[page_index];
  assign install_page = selected_page;

  // replay one entry at a time, slots in arrival order
  assign issue_slot = slot[replay_entry][replay_issue[SLOT_INDEX_BITS-1:0]];
  assign replay_valid = replay_active && (replay_issue < count[replay_entry]);
  assign replay_request.port = issue_slot.port;
  assign replay_request.write = issue_slot.write;
  assign replay_request.tag = issue_slot.tag;
  assign replay_request.line = {selected_page, issue_slot.line};
  assign replay_slot = replay_issue[SLOT_INDEX_BITS-1:0];
  assign replay_busy = replay_active || replay_waiting;
  assign replay_index = replay_entry;

  // An entry frees only when every slot is answered and nothing merges into it in the same cycle.
  assign replay_finish = replay_active && !reenc_open && (head[replay_entry] == count[replay_entry]) && !(merge && update_select[replay_entry]);
  assign free_event = replay_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_active <= 1'b0;
    end else if (replay_finish || (reenc_open && reenc_reuse)) begin
      replay_active <= 1'b0;
    end else if (!replay_active && replay_waiting && !install_busy) begin
      replay_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!replay_active) begin
      replay_entry <= replay_next;
      replay_issue <= head[replay_next];
    end else if (replay_rewind) begin
      replay_issue <= SLOT_BITS'(replay_rewind_slot);
    end else if (replay_take) begin
      replay_issue <= replay_issue + 1'b1;
    end
  end

  // update entry state
  assign update_slot.port = update_request.port;
  assign update_slot.write = update_request.write;
  assign update_slot.tag = update_request.tag;
  assign update_slot.line = update_request.line[5:0];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      if (reset) begin
        state[entry] <= ENTRY_FREE;
        need_fill[entry] <= 1'b0;
      end else begin
        if (allocate && update_select[entry]) begin
          state[entry] <= ENTRY_FILL;
          need_fill[entry] <= 1'b1;
        end
        if (fill_request_taken && (fill_request_index == INDEX_BITS'(entry))) begin
          need_fill[entry] <= 1'b0;
        end
        if (reenc_open && (reenc_index == INDEX_BITS'(entry))) begin
          state[entry] <= ENTRY_REENC;
        end
        if ((release_valid && (release_index == INDEX_BITS'(entry))) || (install_done && (install_index == INDEX_BITS'(entry)))) begin
          state[entry] <= ENTRY_REPLAY;
        end
        if (replay_finish && (replay_entry == INDEX_BITS'(entry))) begin
          state[entry] <= ENTRY_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
      if (allocate && update_select[entry]) begin
        page[entry] <= update_request.line[LINE_BITS-1:PAGE_LSB];
        count[entry] <= SLOT_BITS'(1);
      end else if (merge && update_select[entry]) begin
        count[entry] <= count[entry] + 1'b1;
      end else if (reenc_open && !reenc_reuse && (reenc_index == INDEX_BITS'(entry))) begin
        page[entry] <= reenc_page;
        count[entry] <= '0;
      end
      for (int position = 0; position < MERGE_SLOTS; position++) begin
        if (((allocate && (position == 0)) || (merge && (count[entry] == SLOT_BITS'(position)))) && update_select[entry]) begin
          slot[entry][position] <= update_slot;
        end
      end
      if ((allocate && update_select[entry]) || (install_done && (install_index == INDEX_BITS'(entry))) || (reenc_open && !reenc_reuse && (reenc_index == INDEX_BITS'(entry)))) begin
        head[entry] <= '0;
      end else if (replay_answer && (replay_entry == INDEX_BITS'(entry))) begin
        head[entry] <= head[entry] + 1'b1;
      end
      if (reenc_open && (reenc_index == INDEX_BITS'(entry))) begin
        way[entry] <= reenc_way;
      end else if (install_done && (install_index == INDEX_BITS'(entry))) begin
        way[entry] <= install_way;
      end
    end
  end

  // check the table's own rules
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert ($onehot0(page_match));
      assert (!(allocate && merge));
      assert ($onehot0(update_select) && $onehot0(lookup_select));
      assert (!merge || (lookup_count < SLOT_BITS'(MERGE_SLOTS)));
      assert (!release_valid || (state[release_index] == ENTRY_REENC));
      assert (!install_done || (state[install_index] == ENTRY_FILL));
      assert (!replay_answer || replay_active);
      assert (!(reenc_open && reenc_reuse) || (replay_active && (reenc_index == replay_entry)));
      assert (!(replay_active && install_busy));
      assert (!allocate || ((update_select & free_entry) == update_select));
      assert (!free_spare || free_valid);
      assert (!(reenc_open && !reenc_reuse) || (state[reenc_index] == ENTRY_FREE));
    end
  end

endmodule

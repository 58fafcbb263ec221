// Counter cache testbench runs

  // shared steps

  // read one line of each page so that every page is cached
  task automatic warm(page_t pages[$], string phase);
    foreach (pages[k]) begin
      issue(pages[k], k % 2, 0);
    end
    wait_idle(phase);
  endtask

  function automatic void measure_window(longint start, longint length);
    window_start = start;
    window_end = start + length;
    window_accepted = 0;
  endfunction

  // Read back every line that a phase touched, so stale counters in the cache or in DRAM show.
  task automatic read_back(page_t pages[$], string phase);
    foreach (pages[k]) begin
      for (int index = 0; index < 64; index++) begin
        issue(pages[k], index, 0);
      end
    end
    wait_idle(phase);
  endtask

  task automatic expect_one_fill(page_t page, string phase);
    int seen;
    seen = fill_count.exists(page) ? fill_count[page] : 0;
    if (seen != 1) begin
      fail($sformatf("%s: page %09h got %0d fill requests, expected exactly 1", phase, page, seen));
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    ahb_read(address, data);
    value = int'(data);
  endtask

  // Sustained write-heavy hit stream, two requests a cycle, each slice fed every other cycle.
  // The port-to-slice pattern stays collision-free even when one port slips a cycle behind.

  task automatic test_workload();
    page_t pages[4][$];
    page_t all[$];
    int slices[4][2];
    longint base;
    int slice;
    page_t page;
    real rate;

    slices = '{'{0, 1}, '{2, 3}, '{1, 0}, '{3, 2}};
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 16; set++) begin
        page = new_page(s, set);
        pages[s].push_back(page);
        all.push_back(page);
      end
    end
    $display("workload: warming %0d pages", all.size());
    warm(all, "workload warm-up");

    $display("workload: 2 x 4800 requests, 75%% writes, crossing bus busy");
    base = cycle + 4;
    measure_window(base + 600, 4000);
    for (int k = 0; k < 4800; k++) begin
      for (int port = 0; port < 2; port++) begin
        slice = slices[k % 4][port];
        issue(pages[slice][random_below(16)], 2 * random_below(32) + port, chance(75), base);
      end
    end
    wait_idle("workload stream");
    if (pending_total() != 0) begin
      fail("workload: requests left over");
    end
    rate = real'(window_accepted) / real'(window_end - window_start);
    $display("workload: %0d requests accepted in %0d cycles", window_accepted, window_end - window_start);
    $display("FIGURE requests_per_cycle %.3f", rate);
    $display("FIGURE workload_window_start_ns %.1f", window_start_ns);
    $display("FIGURE workload_window_end_ns %.1f", window_end_ns);
    $display("crossing bus: checked in %0d cycles, each word exactly two cycles after its input", xbus_checked);
    if (xbus_checked < 4000) begin
      fail($sformatf("crossing bus: checked in only %0d cycles", xbus_checked));
    end
  endtask

  // Hits without contention, one at a time on each port and slice

  task automatic test_latency();
    page_t pages[$];
    for (int s = 0; s < 4; s++) begin
      pages.push_back(new_page(s, 3));
      pages.push_back(new_page(s, 40));
    end
    $display("latency: warming %0d pages", pages.size());
    warm(pages, "latency warm-up");
    for (int k = 0; k < pages.size(); k++) begin
      issue(pages[k], 1 - k % 2, 0);
    end
    wait_idle("latency warm-up");

    $display("latency: single hits on both ports, every slice, reads and writes");
    measure_latency = 1;
    worst_latency = 0;
    foreach (pages[k]) begin
      for (int port = 0; port < 2; port++) begin
        for (int write = 0; write < 2; write++) begin
          issue(pages[k], 2 * random_below(32) + port, write[0]);
          wait_idle("latency");
        end
      end
    end
    measure_latency = 0;
    $display("latency: %0d to %0d cycles from the accepting edge to the edge that samples the response", best_latency,
             worst_latency);
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    if (worst_latency == 0 || worst_latency > HIT_LATENCY_LIMIT) begin
      fail($sformatf("hit latency %0d cycles, limit %0d", worst_latency, HIT_LATENCY_LIMIT));
    end
  endtask

  // Misses, merges, retries, fills and dirty evictions

  task automatic test_misses();
    page_t page;
    page_t group[$];
    page_t pool[$];
    page_t touched[$];
    longint base;
    int earlier;
    int index;

    mem_ready_percent = 80;

    // six back-to-back reads of one cold page fill an entry and retry the sixth
    $display("misses: six back-to-back reads of a cold page, alternating ports");
    fill_latency_min = 80;
    fill_latency_max = 80;
    page = new_page(0, 1);
    base = cycle + 4;
    for (int k = 0; k < 6; k++) begin
      issue(page, k, 0, base + k);
    end
    wait_idle("six reads");
    expect_one_fill(page, "six reads");
    expect_counted(REG_STAT_MERGES, 3, "six reads, merges");
    expect_counted(REG_STAT_RETRIES, 1, "six reads, retries");

    $display("misses: six back-to-back reads of a cold page on one port");
    page = new_page(1, 2);
    base = cycle + 4;
    for (int k = 0; k < 6; k++) begin
      issue(page, 2 * k, 0, base + k);
    end
    wait_idle("six reads on one port");
    expect_one_fill(page, "six reads on one port");

    $display("misses: writes and reads of one cold line, merged and retried in order");
    page = new_page(2, 3);
    base = cycle + 4;
    issue(page, 0, 1, base);
    issue(page, 0, 0, base + 1);
    issue(page, 0, 1, base + 2);
    issue(page, 2, 1, base + 3);
    issue(page, 2, 0, base + 4);
    issue(page, 0, 1, base + 5);
    issue(page, 4, 0, base + 6);
    issue(page, 0, 1, base + 7);
    wait_idle("merged writes");
    expect_one_fill(page, "merged writes");
    group.delete();
    group.push_back(page);
    read_back(group, "merged writes read-back");

    // misses to one page in consecutive cycles share one entry
    $display("misses: misses to one page in consecutive cycles");
    fill_latency_min = 30;
    fill_latency_max = 90;
    group.delete();
    for (int k = 0; k < 8; k++) begin
      group.push_back(new_page(k % 4, 10 + k));
    end
    base = cycle + 4;
    issue(group[0], 0, 0, base);
    issue(group[0], 1, 0, base + 1);
    issue(group[1], 0, 0, base);
    issue(group[1], 2, 1, base + 1);
    issue(group[2], 1, 0, base);
    issue(group[2], 0, 0, base);
    issue(group[3], 3, 1, base + 2);
    issue(group[3], 5, 0, base + 3);
    issue(group[4], 4, 0, base + 2);
    issue(group[4], 7, 1, base + 3);
    issue(group[5], 6, 1, base + 4);
    issue(group[5], 8, 0, base + 5);
    issue(group[6], 9, 0, base + 4);
    issue(group[6], 11, 1, base + 6);
    issue(group[7], 10, 1, base + 5);
    issue(group[7], 12, 0, base + 7);
    wait_idle("consecutive misses");
    foreach (group[k]) begin
      expect_one_fill(group[k], "consecutive misses");
    end

    // more cold misses than miss-status entries, first in one slice, then in all four
    $display("misses: 24 cold misses into one slice");
    fill_latency_min = 150;
    fill_latency_max = 250;
    group.delete();
    base = cycle + 4;
    for (int k = 0; k < 24; k++) begin
      page = new_page(1, 20 + k);
      group.push_back(page);
      issue(page, k % 2, k % 3 == 0, base + k / 2);
    end
    wait_idle("24 cold misses");
    expect_counted(REG_STAT_RETRIES, 2, "24 cold misses, retries");
    foreach (group[k]) begin
      expect_one_fill(group[k], "24 cold misses");
    end

    $display("misses: 96 cold misses over four slices, fills out of order");
    fill_latency_min = 10;
    fill_latency_max = 200;
    group.delete();
    base = cycle + 4;
    for (int k = 0; k < 96; k++) begin
      page = new_page(k % 4, 48 + k / 8);
      group.push_back(page);
      issue(page, random_below(64), chance(50), base + k / 2);
    end
    wait_idle("96 cold misses");

    // dirty evictions: eight written pages in one four-way set
    $display("misses: dirty evictions from one set");
    fill_latency_min = 10;
    fill_latency_max = 120;
    mem_ready_percent = 70;
    earlier = evictions_seen;
    group.delete();
    for (int k = 0; k < 8; k++) begin
      group.push_back(new_page(2, 60));
    end
    foreach (group[k]) begin
      issue(group[k], k % 2, 1);
      issue(group[k], 10 + k % 2, 1);
    end
    wait_idle("dirty evictions");
    if (evictions_seen - earlier < 4) begin
      fail($sformatf("eight written pages in one set gave %0d evictions, expected at least 4", evictions_seen - earlier));
    end
    for (int round = 0; round < 3; round++) begin
      foreach (group[k]) begin
        issue(group[k], k % 2, 0);
        issue(group[k], k % 2, 1);
        issue(group[k], 20 + random_below(8), 1);
      end
    end
    wait_idle("eviction rounds");
    read_back(group, "eviction read-back");

    // An install meets a written word still in the write-back buffer: the victim was just written.
    $display("misses: a write to the victim around its install, 12 offsets");
    mem_ready_percent = 100;
    fill_latency_min = 30;
    fill_latency_max = 30;
    for (int offset = 28; offset < 40; offset++) begin
      group.delete();
      for (int k = 0; k < 4; k++) begin
        group.push_back(new_page(2, 8 + offset));
      end
      warm(group, "victim warm-up");
      for (int k = 1; k < 4; k++) begin
        issue(group[k], 0, 0);
      end
      wait_idle("victim warm-up");
      page = new_page(2, 8 + offset);
      group.push_back(page);
      base = cycle + 4;
      issue(page, 0, 0, base);
      issue(group[0], 0, 1, base + offset);
      issue(group[0], 16, 1, base + offset + 1);
      wait_idle("write at install");
      read_back(group, "write at install read-back");
    end

    // With the table full, requests to one line arrive while a single fill frees an entry.
    $display("misses: requests to one line meeting a freed entry with the table full, 13 offsets");
    fill_latency_min = 5;
    fill_latency_max = 5;
    for (int offset = -10; offset <= 2; offset++) begin
      fill_hold = 1;
      base = cycle + 4;
      for (int k = 0; k < MSHR_ENTRIES; k++) begin
        issue(new_page(3, k), k % 2, 0, base + k / 2);
      end
      base = base + MSHR_ENTRIES / 2 + 40;
      page = new_page(3, 20 + offset);
      issue(page, 6, 0, base);
      issue(page, 6, 1, base + 1);
      issue(page, 6, 1, base + 2);
      issue(page, 6, 0, base + 3);
      while (cycle < base + offset) begin
        @(negedge core_clk);
      end
      fill_release = 1;
      wait_cycles(60);
      fill_hold = 0;
      fill_release = 0;
      wait_idle("table full, one entry freed");
      expect_one_fill(page, "table full, one entry freed");
    end

    // random miss-heavy mix with sets oversubscribed
    $display("misses: 1500 random requests over 96 pages in 16 sets");
    fill_latency_min = 5;
    fill_latency_max = 120;
    mem_ready_percent = 75;
    pool.delete();
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 4; set++) begin
        for (int k = 0; k < 6; k++) begin
          pool.push_back(new_page(s, 30 + set));
        end
      end
    end
    base = cycle;
    for (int k = 0; k < 1500; k++) begin
      page = pool[random_below(pool.size())];
      index = random_below(64);
      issue(page, index, chance(50), base + k / 2 + random_below(3));
    end
    wait_idle("random misses");
    read_back(pool, "random misses read-back");
    $display("misses: %0d fill requests, %0d evictions in all", fill_requests_seen, evictions_seen);
  endtask

  // Minor overflow, re-encryption, parking and replay

  // Miss to a cold page whose first request overflows in replay, with the lower miss-status
  // entries held by slow fills, so that the page's re-encryption entry has the given index. Then
  // miss into its set until every other way has been the victim. Misses to other sets first take
  // over the free entries of the warm-up, because a free entry still holds its last page and way.
  task automatic pinned_way_case(int slice, int set, int entry);
    page_t page;
    page_t group[$];
    longint base;
    for (int k = 0; k < 3; k++) begin
      group.push_back(new_page(slice, set));
    end
    fill_latency_min = 20;
    fill_latency_max = 40;
    warm(group, "pinned-entry warm-up");
    base = cycle + 4;
    for (int k = 0; k < MSHR_ENTRIES; k++) begin
      issue(new_page(slice, (set + 1 + k) % 64), k % 2, 0, base + k);
    end
    wait_idle("pinned-entry flush");

    // hold the entries below the chosen one
    fill_latency_min = 150;
    fill_latency_max = 150;
    base = cycle + 4;
    for (int k = 0; k < entry; k++) begin
      issue(new_page(slice, (set + 1 + k) % 64), 2 * k + 1, 0, base + k);
    end
    wait_cycles(entry + 20);

    // overflow in replay, then five misses into the set on the other port
    fill_latency_min = 20;
    fill_latency_max = 40;
    reenc_delay_min = 700;
    reenc_delay_max = 700;
    page = new_page(slice, set);
    dram.preset_minor(page, 2, 7'd127);
    base = cycle + 4;
    issue(page, 2, 1, base);
    issue(page, 4, 0, base + 1);
    for (int k = 0; k < 5; k++) begin
      issue(new_page(slice, set), 2 * k + 1, 1, base + 60 + 90 * k);
    end
    issue(page, 6, 0, base + 600);
    wait_idle("pinned entry");
    group.delete();
    group.push_back(page);
    read_back(group, "pinned-entry read-back");
  endtask

  // Fill the re-encryption table from the other slices, then overflow a page of the given slice,
  // so that its message waits in the slice's message register. Later requests to the page stay
  // parked on both ports until its own re-encryption is done, so none reaches the slice as a merge.
  task automatic waiting_message_case(int slice, int set);
    page_t page;
    page_t group[$];
    longint base;
    int merges_before;
    int merges_after;
    reenc_delay_min = 400;
    reenc_delay_max = 400;
    for (int k = 1; k <= 4; k++) begin
      group.push_back(new_page(k == 4 ? (slice + 1) % 4 : (slice + k) % 4, set + k));
    end
    page = new_page(slice, set);
    group.push_back(page);
    foreach (group[k]) begin
      dram.preset_minor(group[k], 1, 7'd127);
    end
    warm(group, "waiting-message warm-up");
    read_counter(REG_STAT_MERGES, merges_before);
    base = cycle + 4;
    for (int k = 0; k < 5; k++) begin
      issue(group[k], 1, 1, base + 4 * k);
    end
    for (int k = 0; k < 3; k++) begin
      issue(page, 2 * k + 3, k % 2 == 0, base + 120 + k);
      issue(page, 2 * k + 2, 0, base + 120 + k);
    end
    wait_idle("waiting message");
    read_counter(REG_STAT_MERGES, merges_after);
    if (merges_after != merges_before) begin
      fail($sformatf("requests parked behind a message waiting for a table entry reached slice %0d as %0d merges", slice,
                     merges_after - merges_before));
    end
  endtask

  // Overflow all four pages of a set, so that every way is pinned, then miss into the set. The
  // fill must wait for a way without evicting a pinned page, and it must not stop the slice's
  // input meanwhile, so hits to other sets keep one request a cycle.
  task automatic blocked_fill_case(int slice, int set);
    page_t group[$];
    page_t others[$];
    page_t cold;
    longint base;
    real rate;
    for (int k = 0; k < 4; k++) begin
      group.push_back(new_page(slice, set));
      dram.preset_minor(group[k], 2, 7'd127);
    end
    for (int k = 0; k < 8; k++) begin
      others.push_back(new_page(slice, set + 1 + k));
    end
    fill_latency_min = 20;
    fill_latency_max = 40;
    warm(group, "blocked-fill warm-up");
    warm(others, "blocked-fill warm-up");
    reenc_delay_min = 800;
    reenc_delay_max = 800;
    base = cycle + 4;
    for (int k = 0; k < 4; k++) begin
      issue(group[k], 2, 1, base + k);
    end
    cold = new_page(slice, set);
    issue(cold, 1, 0, base + 60);
    measure_window(base + 200, 400);
    for (int k = 0; k < 500; k++) begin
      for (int port = 0; port < 2; port++) begin
        issue(others[random_below(8)], 2 * random_below(32) + port, chance(50), base + 150);
      end
    end
    wait_idle("blocked fill");
    rate = real'(window_accepted) / real'(window_end - window_start);
    $display("overflow: slice %0d took %.3f hits a cycle while its fill waited for a way", slice, rate);
    if (rate < 0.95) begin
      fail($sformatf("slice %0d took %.3f hits a cycle while a fill waited for a way, expected one a cycle", slice, rate));
    end
    group.push_back(cold);
    read_back(group, "blocked-fill read-back");
  endtask

  // Overflow a page while its earlier responses wait in the slice's queue for port 0, behind
  // replays and hits of the other three slices on that port. reenc_valid must then wait until the
  // overflowing write and the page's earlier reads and writes have been presented.
  task automatic queued_response_case(int slice, int set);
    page_t page;
    page_t group[$];
    page_t hits[$];
    page_t cold[$];
    longint base;
    int overflows_before;
    int latency;

    page = new_page(slice, set);
    dram.preset_minor(page, 6, 7'd127);
    group.push_back(page);
    for (int k = 1; k < 4; k++) begin
      hits.push_back(new_page((slice + k) % 4, set));
      cold.push_back(new_page((slice + k) % 4, set + 1));
    end
    reenc_delay_min = 60;
    reenc_delay_max = 60;
    fill_latency_min = 20;
    fill_latency_max = 20;
    warm(group, "queued-response warm-up");
    warm(hits, "queued-response warm-up");

    // hold four port-0 misses in each other slice
    fill_hold = 1;
    base = cycle + 4;
    foreach (cold[k]) begin
      for (int r = 0; r < 4; r++) begin
        issue(cold[k], 2 * r, 0, base + 4 * k + r);
      end
    end
    wait_cycles(80);

    // release the fills under port-0 hits, with the page's requests among them
    overflows_before = model.overflows;
    base = cycle + 2;
    for (int k = 0; k < 60; k++) begin
      if (k == 30) begin
        issue(page, 0, 0, base);
        issue(page, 2, 1, base);
        issue(page, 4, 0, base);
        issue(page, 14, 1, base);
        issue(page, 8, 0, base);
        issue(page, 6, 1, base);
        issue(page, 12, 0, base);
        issue(page, 6, 0, base);
      end
      issue(hits[k % 3], 2 * random_below(32), chance(50), base);
    end
    wait_cycles(2);
    fill_hold = 0;

    // check that the overflowing write waited behind other responses
    while (model.overflows == overflows_before) begin
      @(negedge core_clk);
    end
    latency = page_latency[page];
    wait_idle("queued responses");
    $display("overflow: slice %0d, overflowing write answered %0d cycles after its accepting edge, reenc_valid rose %0d cycles after that",
             slice, latency, reenc_rise_cycle - model.pages[page].overflow_cycle[model.pages[page].base_major]);
    if (latency < 2 * HIT_LATENCY_LIMIT) begin
      fail($sformatf("queued responses: the overflowing write in slice %0d was answered after %0d cycles, so no response waited ahead of it",
                     slice, latency));
    end
    read_back(group, "queued-response read-back");
    read_back(hits, "queued-response read-back");
  endtask

  task automatic test_overflow();
    page_t page;
    page_t group[$];
    page_t others[$];
    longint base;
    int commands_before;

    // back-to-back writes to a line at minor 127, then reads of the page
    $display("overflow: two writes to a line at minor 127, then reads of the page");
    reenc_delay_min = 300;
    reenc_delay_max = 300;
    page = new_page(0, 5);
    dram.preset_minor(page, 3, 7'd127);
    group.delete();
    group.push_back(page);
    warm(group, "overflow warm-up");
    base = cycle + 4;
    issue(page, 3, 1, base);
    issue(page, 3, 1, base + 1);
    issue(page, 9, 0, base + 2);
    issue(page, 8, 0, base + 2);
    issue(page, 10, 1, base + 3);
    issue(page, 3, 0, base + 4);
    wait_idle("overflow at 127");
    if (model.commands != 1) begin
      fail($sformatf("one overflow gave %0d re-encryption commands", model.commands));
    end

    $display("overflow: three writes to a line at minor 126");
    page = new_page(1, 5);
    dram.preset_minor(page, 6, 7'd126);
    group.delete();
    group.push_back(page);
    warm(group, "overflow warm-up");
    base = cycle + 4;
    issue(page, 6, 1, base);
    issue(page, 6, 1, base + 1);
    issue(page, 6, 1, base + 2);
    issue(page, 7, 1, base + 2);
    issue(page, 6, 0, base + 3);
    wait_idle("overflow at 126");

    // overflow in replay: six requests to a cold page, the first overflows when replayed
    $display("overflow: overflow during replay of a full entry with two retried requests");
    reenc_delay_min = 150;
    reenc_delay_max = 150;
    fill_latency_min = 100;
    fill_latency_max = 100;
    page = new_page(2, 9);
    dram.preset_minor(page, 3, 7'd127);
    dram.preset_minor(page, 4, 7'd50);
    base = cycle + 4;
    issue(page, 3, 1, base);
    issue(page, 4, 1, base + 1);
    issue(page, 6, 0, base + 2);
    issue(page, 9, 1, base + 3);
    issue(page, 4, 1, base + 4);
    issue(page, 3, 0, base + 5);
    wait_idle("overflow in replay");

    $display("overflow: two writes to a cold line at minor 127");
    page = new_page(3, 9);
    dram.preset_minor(page, 5, 7'd127);
    base = cycle + 4;
    issue(page, 5, 1, base);
    issue(page, 5, 1, base + 1);
    issue(page, 2, 0, base + 1);
    wait_idle("cold overflow");

    // An answered write whose response may still be queued, then an overflow of another line of the page
    $display("overflow: overflow right behind a write to another line of the page");
    reenc_delay_min = 60;
    reenc_delay_max = 60;
    fill_latency_min = 20;
    fill_latency_max = 40;
    page = new_page(0, 12);
    dram.preset_minor(page, 7, 7'd127);
    others.delete();
    for (int s = 1; s < 4; s++) begin
      others.push_back(new_page(s, 12));
    end
    group.delete();
    group.push_back(page);
    warm(group, "overflow warm-up");
    warm(others, "overflow warm-up");
    base = cycle + 4;
    for (int k = 0; k < 12; k++) begin
      issue(others[k % 3], 2 * random_below(32) + 1, 1, base + k);
      issue(others[k % 3], 2 * random_below(32), 0, base + k);
    end
    issue(page, 3, 1, base + 1);
    issue(page, 4, 0, base + 2);
    issue(page, 7, 1, base + 3);
    issue(page, 3, 0, base + 4);
    wait_idle("overflow behind a write");

    // five overflows in four slices with parked requests on one port and slow re-encryption
    $display("overflow: five overflows in four slices, port 0 parked, reenc_done delayed");
    reenc_delay_min = 300;
    reenc_delay_max = 400;
    reenc_ready_percent = 50;
    group.delete();
    for (int k = 0; k < 5; k++) begin
      page = new_page(k % 4, 14 + k);
      dram.preset_minor(page, 1, 7'd127);
      group.push_back(page);
    end
    others.delete();
    for (int s = 0; s < 4; s++) begin
      others.push_back(new_page(s, 20));
    end
    warm(group, "five overflows warm-up");
    warm(others, "five overflows warm-up");
    commands_before = model.commands;
    base = cycle + 4;
    for (int k = 0; k < 5; k++) begin
      issue(group[k], 1, 1, base + k);
    end
    for (int k = 0; k < 5; k++) begin
      issue(group[k], 0, 0, base + 5 + k);
      issue(group[k], 2, 1, base + 30 + k);
      issue(others[k % 4], 2 * random_below(32), 1, base + 40 + k);
      issue(group[k], 4, 0, base + 60 + 2 * k);
      issue(others[(k + 1) % 4], 2 * random_below(32) + 1, 0, base + 60 + k);
      issue(group[k], 3, 0, base + 70 + k);
    end
    wait_idle("five overflows");
    expect_counted(REG_STAT_PARKED, 1, "five overflows, parked requests");
    if (model.commands - commands_before != 5) begin
      fail($sformatf("five overflows gave %0d re-encryption commands", model.commands - commands_before));
    end
    reenc_ready_percent = 100;

    // A port whose park queue fills must drop its ready, and the other port goes on.
    $display("overflow: park queue of port 0 filled while the engine holds reenc_done");
    reenc_delay_min = 3000;
    reenc_delay_max = 3000;
    page = new_page(2, 26);
    dram.preset_minor(page, 1, 7'd127);
    group.delete();
    group.push_back(page);
    others.delete();
    for (int s = 0; s < 4; s++) begin
      others.push_back(new_page(s, 27));
    end
    warm(group, "park-queue warm-up");
    warm(others, "park-queue warm-up");
    issue(page, 1, 1);
    wait_cycles(100);
    begin
      longint accepted_before;
      longint accepted_other;
      accepted_before = accepted_port[0];
      accepted_other = accepted_port[1];
      for (int k = 0; k < 200; k++) begin
        issue(k % 2 == 0 ? page : others[random_below(4)], 2 * random_below(32), chance(50));
        issue(others[random_below(4)], 2 * random_below(32) + 1, chance(50));
      end
      wait_cycles(1500);
      $display("overflow: port 0 took %0d requests behind the parked page, port 1 took %0d",
               accepted_port[0] - accepted_before, accepted_port[1] - accepted_other);
      if (accepted_port[0] - accepted_before < 127 || accepted_port[0] - accepted_before >= 200) begin
        fail($sformatf("park queue: port 0 took %0d requests while the page was held, expected 127 or more and a fall of ready",
                       accepted_port[0] - accepted_before));
      end
      if (accepted_port[1] - accepted_other != 200) begin
        fail($sformatf("park queue: port 1 took %0d of 200 requests while port 0 was parked", accepted_port[1] - accepted_other));
      end
    end
    wait_idle("park queue full");
    expect_counted(REG_STAT_PARKED, 127, "park queue full, parked requests");

    // fills into a full set whose page is being re-encrypted, so that page's way must not be the victim
    $display("overflow: four misses into a set whose page is being re-encrypted");
    reenc_delay_min = 400;
    reenc_delay_max = 400;
    fill_latency_min = 20;
    fill_latency_max = 40;
    page = new_page(1, 33);
    dram.preset_minor(page, 2, 7'd127);
    group.delete();
    group.push_back(page);
    for (int k = 0; k < 3; k++) begin
      group.push_back(new_page(1, 33));
    end
    warm(group, "pinned-way warm-up");
    base = cycle + 4;
    issue(page, 2, 1, base);
    issue(page, 4, 0, base + 3);
    for (int k = 0; k < 4; k++) begin
      issue(new_page(1, 33), k % 2, 1, base + 10 + k);
    end
    issue(page, 5, 1, base + 20);
    issue(page, 2, 0, base + 21);
    wait_idle("pinned way");
    read_back(group, "pinned-way read-back");

    // a request to the page reaching the slice around the cycle of its re-encryption release
    $display("overflow: requests meeting the re-encryption release, 11 offsets");
    reenc_delay_min = 40;
    reenc_delay_max = 40;
    for (int offset = 36; offset <= 46; offset++) begin
      int commands_seen;
      page = new_page(offset % 4, 40);
      dram.preset_minor(page, 1, 7'd127);
      group.delete();
      group.push_back(page);
      warm(group, "release warm-up");
      commands_seen = model.commands;
      issue(page, 1, 1);
      while (model.commands == commands_seen) begin
        @(negedge core_clk);
      end
      base = cycle;
      issue(page, 0, 0, base + offset);
      issue(page, 3, 0, base + offset);
      issue(page, 2, 1, base + offset + 1);
      issue(page, 1, 1, base + offset + 1);
      wait_idle("release race");
    end

    // overflow while every miss-status entry of the slice waits for a fill, then with retries queued too
    for (int extra = 0; extra < 5; extra += 4) begin
      $display("overflow: overflow with a full miss-status table and %0d retried misses", extra);
      reenc_delay_min = 50;
      reenc_delay_max = 80;
      page = new_page(0, 30 + extra);
      dram.preset_minor(page, 5, 7'd127);
      group.delete();
      group.push_back(page);
      warm(group, "full-table warm-up");
      fill_hold = 1;
      base = cycle + 4;
      for (int k = 0; k < MSHR_ENTRIES + extra; k++) begin
        issue(new_page(0, 36 + k), k % 2, 0, base + k);
      end
      base = base + MSHR_ENTRIES + extra + 20;
      issue(page, 5, 1, base);
      issue(page, 4, 0, base + 1);
      issue(page, 7, 0, base + 1);
      issue(page, 5, 1, base + 2);
      issue(page, 5, 0, base + 3);
      wait_cycles(300);
      fill_hold = 0;
      wait_idle("overflow with a full table");
    end

    // many overflows in a short time on both ports
    $display("overflow: overflows on sixteen pages under random traffic");
    reenc_delay_min = 20;
    reenc_delay_max = 200;
    reenc_ready_percent = 70;
    fill_latency_min = 10;
    fill_latency_max = 80;
    group.delete();
    for (int k = 0; k < 16; k++) begin
      page = new_page(k % 4, 48 + k);
      for (int index = 0; index < 6; index++) begin
        dram.preset_minor(page, index, 7'(125 + index % 3));
      end
      group.push_back(page);
    end
    warm(group, "overflow storm warm-up");
    base = cycle;
    for (int k = 0; k < 600; k++) begin
      issue(group[random_below(16)], random_below(8), chance(70), base + k / 2);
    end
    wait_idle("overflow storm");
    read_back(group, "overflow storm read-back");
    reenc_ready_percent = 100;

    // every miss-status entry of every slice as the pinned re-encryption entry
    $display("overflow: misses into a set whose page is being re-encrypted, each entry of each slice");
    for (int s = 0; s < 4; s++) begin
      for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
        pinned_way_case(s, 2 + entry, entry);
      end
    end

    $display("overflow: a message waiting for a table entry, requests parked on both ports, each slice");
    for (int s = 0; s < 4; s++) begin
      waiting_message_case(s, 20 + 6 * s);
    end

    $display("overflow: a fill into a set with every way pinned, each slice");
    for (int s = 0; s < 4; s++) begin
      blocked_fill_case(s, 50);
    end
    $display("overflow: an overflow behind responses queued for a busy response port, each slice");
    for (int s = 0; s < 4; s++) begin
      queued_response_case(s, 44 + 2 * s);
    end
    $display("overflow: %0d overflows, %0d re-encryption commands", model.overflows, model.commands);
  endtask

  // Write-back buffer and increment forward in one minor macro

  task automatic test_writeback();
    page_t pages[$];
    page_t group[$];
    longint base;
    int index;

    for (int k = 0; k < 6; k++) begin
      pages.push_back(new_page(1, 4 + 7 * k));
    end
    $display("writeback: warming %0d pages of slice 1", pages.size());
    warm(pages, "writeback warm-up");

    // writes to A:0 and B:0, reads of C, D and E, all in minor macro 0, one a cycle
    $display("writeback: A:0 and B:0 written, then C, D and E read, every cycle");
    for (int macro = 0; macro < 4; macro++) begin
      base = cycle + 4;
      issue(pages[0], 16 * macro, 1, base);
      issue(pages[1], 16 * macro, 1, base + 1);
      issue(pages[2], 16 * macro, 0, base + 2);
      issue(pages[3], 16 * macro, 0, base + 3);
      issue(pages[4], 16 * macro, 0, base + 4);
      issue(pages[0], 16 * macro, 0, base + 10);
      issue(pages[1], 16 * macro, 0, base + 11);
      issue(pages[1], 16 * macro, 1, base + 12);
      issue(pages[0], 16 * macro, 1, base + 12 + 1);
      wait_idle("writeback sequence");
    end

    // a read of A:0 one cycle behind the write of B:0, while the stall holds it at the macro read
    $display("writeback: A:0 read one cycle behind the write of B:0");
    for (int macro = 0; macro < 4; macro++) begin
      base = cycle + 4;
      issue(pages[0], 16 * macro + 2, 1, base);
      issue(pages[1], 16 * macro + 2, 1, base + 1);
      issue(pages[0], 16 * macro + 2, 0, base + 2);
      issue(pages[2], 16 * macro + 4, 0, base + 3);
      issue(pages[3], 16 * macro + 6, 0, base + 4);
      issue(pages[4], 16 * macro + 8, 0, base + 5);
      issue(pages[0], 16 * macro + 2, 0, base + 10);
      issue(pages[1], 16 * macro + 2, 0, base + 11);
      wait_idle("writeback read behind");
    end

    // the same with both ports feeding the slice
    $display("writeback: the sequence on both ports");
    base = cycle + 4;
    issue(pages[0], 0, 1, base);
    issue(pages[1], 1, 1, base);
    issue(pages[2], 2, 1, base + 1);
    issue(pages[3], 3, 0, base + 1);
    issue(pages[4], 4, 0, base + 2);
    issue(pages[5], 5, 0, base + 2);
    issue(pages[0], 0, 0, base + 6);
    issue(pages[1], 1, 0, base + 6);
    issue(pages[2], 2, 0, base + 7);
    wait_idle("writeback on both ports");

    // back-to-back writes to one line and to one minor word
    $display("writeback: back-to-back writes to one line and one minor word");
    base = cycle + 4;
    for (int k = 0; k < 5; k++) begin
      issue(pages[2], 8, 1, base + k);
    end
    issue(pages[2], 8, 0, base + 5);
    for (int k = 0; k < 5; k++) begin
      issue(pages[3], 2 * k, 1, base + 10 + k);
    end
    for (int k = 0; k < 6; k++) begin
      issue(pages[k % 2 == 0 ? 4 : 5], 12, 1, base + 20 + k);
    end
    for (int k = 0; k < 4; k++) begin
      issue(pages[0], 33, 1, base + 30 + k);
      issue(pages[0], 35, 1, base + 30 + k);
    end
    wait_idle("back-to-back writes");

    // random bursts into one macro on both ports, then read everything back
    $display("writeback: 40 random bursts into one minor macro");
    for (int burst = 0; burst < 40; burst++) begin
      int macro;
      macro = random_below(4);
      base = cycle + 4;
      for (int k = 0; k < 12; k++) begin
        index = 16 * macro + random_below(16);
        issue(pages[random_below(6)], index, chance(70), base + k / 2);
      end
      wait_idle("writeback burst");
    end
    read_back(pages, "writeback read-back");
  endtask

  // Randomly hashed hit traffic on both ports, both ports into one slice, replays from several slices

  task automatic test_random();
    page_t pool[$];
    page_t slice_pages[4][$];
    page_t cold[$];
    page_t page;
    longint base;
    real rate;

    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 32; set++) begin
        page = new_page(s, set);
        pool.push_back(page);
        slice_pages[s].push_back(page);
      end
    end
    $display("random: warming %0d pages", pool.size());
    warm(pool, "random warm-up");

    $display("random: 2 x 3000 hits to randomly hashed pages");
    base = cycle + 4;
    measure_window(base + 200, 2400);
    for (int k = 0; k < 3000; k++) begin
      for (int port = 0; port < 2; port++) begin
        issue(pool[random_below(pool.size())], 2 * random_below(32) + port, chance(50), base);
      end
    end
    wait_idle("random hits");
    rate = real'(window_accepted) / real'(window_end - window_start);
    $display("random hashed hit throughput %.3f requests per cycle", rate);
    if (rate < 1.95) begin
      fail($sformatf("randomly hashed hits: %.3f requests per cycle, expected two", rate));
    end

    $display("random: both ports into slice 2");
    base = cycle + 4;
    measure_window(base + 100, 1000);
    for (int k = 0; k < 1500; k++) begin
      for (int port = 0; port < 2; port++) begin
        issue(slice_pages[2][random_below(32)], 2 * random_below(32) + port, chance(50), base);
      end
    end
    wait_idle("one slice");
    rate = real'(window_accepted) / real'(window_end - window_start);
    $display("random: both ports into one slice, %.3f requests per cycle", rate);
    if (rate < 0.95) begin
      fail($sformatf("both ports into slice 2: %.3f requests per cycle, expected one", rate));
    end

    // each other slice alone at one request a cycle
    for (int s = 0; s < 4; s++) begin
      if (s == 2) begin
        continue;
      end
      base = cycle + 4;
      measure_window(base + 50, 300);
      for (int k = 0; k < 200; k++) begin
        for (int port = 0; port < 2; port++) begin
          issue(slice_pages[s][random_below(32)], 2 * random_below(32) + port, chance(50), base);
        end
      end
      wait_idle("one slice");
      rate = real'(window_accepted) / real'(window_end - window_start);
      $display("random: both ports into slice %0d, %.3f requests per cycle", s, rate);
      if (rate < 0.95) begin
        fail($sformatf("both ports into slice %0d: %.3f requests per cycle, expected one", s, rate));
      end
    end

    // merged misses in every slice released together, under hit traffic
    $display("random: misses replayed from four slices at once under hit traffic");
    fill_hold = 1;
    cold.delete();
    base = cycle + 4;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        page = new_page(s, 40 + k);
        cold.push_back(page);
        for (int r = 0; r < 4; r++) begin
          issue(page, 4 * r + k % 2 + 2 * (r % 2), chance(50), base + 4 * s + k);
        end
      end
    end
    wait_cycles(120);
    base = cycle + 2;
    for (int k = 0; k < 800; k++) begin
      for (int port = 0; port < 2; port++) begin
        issue(pool[random_below(pool.size())], 2 * random_below(32) + port, chance(50), base);
      end
    end
    wait_cycles(4);
    fill_hold = 0;
    wait_idle("simultaneous replays");
    foreach (cold[k]) begin
      expect_one_fill(cold[k], "simultaneous replays");
    end
    read_back(cold, "replay read-back");
  endtask

  // Everything at once: misses, evictions, overflows, parking, back-pressure

  task automatic test_stress();
    page_t pool[$];
    page_t page;
    longint base;
    int index;

    mem_ready_percent = 75;
    reenc_ready_percent = 60;
    reenc_delay_min = 20;
    reenc_delay_max = 300;
    fill_latency_min = 5;
    fill_latency_max = 150;
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 8; set++) begin
        for (int k = 0; k < 6; k++) begin
          page = new_page(s, 8 * set + s);
          if (k < 2) begin
            dram.preset_minor(page, 1, 7'd125);
            dram.preset_minor(page, 2, 7'd126);
            dram.preset_minor(page, 3, 7'd127);
          end
          pool.push_back(page);
        end
      end
    end

    $display("stress: 8000 random requests over %0d pages with overflows and evictions", pool.size());
    base = cycle;
    for (int k = 0; k < 8000; k++) begin
      page = pool[random_below(pool.size())];
      index = chance(30) ? 1 + random_below(3) : random_below(64);
      issue(page, index, chance(60), base + k / 2 + (chance(10) ? random_below(8) : 0));
    end
    wait_idle("stress");
    $display("stress: %0d overflows, %0d evictions, %0d fill requests", model.overflows, evictions_seen, fill_requests_seen);
    if (model.overflows == 0 || evictions_seen == 0) begin
      fail("stress: the traffic gave no overflow or no eviction");
    end
    read_back(pool, "stress read-back");
  endtask

  // Memory BIST over the TAP and over AHB, with the start rules

  task automatic bist_wait_tap(output logic [40:0] status, output longint done_cycle);
    int polls;
    polls = 0;
    tap_instruction(IR_BIST_STATUS);
    do begin
      tap_bist_status(status);
      polls++;
      if (polls > 60) begin
        abandon("BIST over the TAP: done never set");
      end
    end while (status[38] !== 1'b1);
    done_cycle = cycle;
  endtask

  task automatic bist_wait_ahb(output logic [31:0] status, output longint done_cycle);
    int polls;
    polls = 0;
    do begin
      wait_cycles(200);
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        abandon("BIST over AHB: done never set");
      end
    end while (status[2] !== 1'b1);
    done_cycle = cycle;
  endtask

  // Read the cycle count and check it against the run's length as the bench saw it.
  task automatic bist_check_cycles(input longint measured, output int reported, input string how);
    logic [31:0] data;
    ahb_read(REG_BIST_CYCLES, data);
    reported = int'(data);
    $display("bist: %s run took %0d cycles by BIST_CYCLES, at most %0d as the bench saw it", how, reported, measured);
    if (reported < BIST_CYCLES_FLOOR || reported >= BIST_CYCLES_LIMIT) begin
      fail($sformatf("BIST_CYCLES %0d after the %s run, expected at least %0d (10 operations a word) and under %0d", reported, how,
                     BIST_CYCLES_FLOOR, BIST_CYCLES_LIMIT));
    end
    if (longint'(reported) > measured + 8) begin
      fail($sformatf("BIST_CYCLES %0d exceeds the %0d cycles the bench saw from start to done", reported, measured));
    end
  endtask

  task automatic bist_check_results(input logic [40:0] tap_status, input string how);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BIST_FAIL0, fail0);
    ahb_read(REG_BIST_FAIL1, fail1);
    if (status[1] !== 1'b0 || status[2] !== 1'b1 || status[3] !== 1'b1) begin
      fail($sformatf("STATUS after the %s run: expected running 0, done 1, pass 1, seen %08h", how, status));
    end
    if (fail0 !== 32'h0 || fail1[5:0] !== 6'h0) begin
      fail($sformatf("BIST fail bits over AHB after the %s run: %02h_%08h, expected all pass", how, fail1[5:0], fail0));
    end
    if (tap_status[37:0] !== 38'h0 || tap_status[39] !== 1'b0) begin
      fail($sformatf("BIST_STATUS over the TAP after the %s run: %011h, expected all pass and not running", how, tap_status));
    end
    if (tap_status[37:0] !== {fail1[5:0], fail0}) begin
      fail($sformatf("fail bits differ: TAP %010h, AHB %02h_%08h", tap_status[37:0], fail1[5:0], fail0));
    end
  endtask

  task automatic bist_expect_rejected(input string how);
    logic [31:0] status;
    logic [40:0] tap_status;
    wait_cycles(100);
    ahb_read(REG_STATUS, status);
    if (status[4] !== 1'b1 || status[1] !== 1'b0) begin
      fail($sformatf("BIST start %s: expected rejected and not running, STATUS %08h", how, status));
    end
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(tap_status);
    if (tap_status[40] !== 1'b1 || tap_status[39] !== 1'b0) begin
      fail($sformatf("BIST start %s: BIST_STATUS over the TAP shows rejected %b running %b", how, tap_status[40],
                     tap_status[39]));
    end
  endtask

  task automatic test_bist();
    logic [3:0] captured;
    logic [31:0] status;
    logic [40:0] tap_status;
    longint start_cycle;
    longint done_cycle;
    int tap_cycles;
    int ahb_cycles;
    int race_runs;
    page_t pages[$];

    $display("bist: TAP IDCODE, IR capture and BYPASS");
    tap_leave_reset();
    tap_check_idcode("after reset");
    tap_shift_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("TAP IR capture: expected 0001, seen %b", captured));
    end
    tap_check_bypass("with BYPASS");
    tap_instruction(4'h5);
    tap_check_bypass("with an unused code");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("selected by IR");

    // start over the TAP right after reset, and offer requests while it runs
    $display("bist: start over the TAP");
    tap_bist_start();
    start_cycle = cycle;
    wait_cycles(40);
    ports_blocked_expected = 1;
    ahb_read(REG_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS after the TAP start: expected BIST running, seen %08h", status));
    end
    for (int s = 0; s < 4; s++) begin
      pages.push_back(new_page(s, 7));
    end
    foreach (pages[k]) begin
      issue(pages[k], k % 2, 1);
    end
    bist_wait_tap(tap_status, done_cycle);
    bist_check_cycles(done_cycle - start_cycle, tap_cycles, "TAP");
    bist_check_results(tap_status, "TAP");
    if (accepted_total != 0) begin
      fail("requests were accepted during BIST");
    end

    $display("bist: second start without a core reset, over AHB and over the TAP");
    ahb_write(REG_BIST_CONTROL, 32'h1);
    bist_expect_rejected("over AHB after a run");
    tap_bist_start();
    bist_expect_rejected("over the TAP after a run");

    // the reset ends the blocking, and the requests offered during the run are served from DRAM
    $display("bist: core reset, then the requests held during the run");
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_idle("after BIST");
    if (accepted_total != pages.size()) begin
      fail($sformatf("after the reset %0d requests were accepted, expected %0d", accepted_total, pages.size()));
    end
    for (int round = 0; round < 3; round++) begin
      foreach (pages[k]) begin
        for (int index = 0; index < 8; index++) begin
          issue(pages[k], index, chance(50));
        end
      end
    end
    wait_idle("traffic after BIST");

    // starts requested during a core reset are ignored and not flagged
    $display("bist: starts during a core reset are ignored");
    fork
      core_reset_pulse(1500);
      begin
        wait_cycles(20);
        ahb_expect_error(1, REG_BIST_CONTROL, 3'b010, "BIST start during core reset");
        tap_bist_start();
      end
    join
    wait_cycles(100);
    ahb_read(REG_STATUS, status);
    if (status[4:1] !== 4'b0000) begin
      fail($sformatf("STATUS after starts during a core reset: %08h, expected no run, no result and no rejection", status));
    end

    // start over AHB after a fresh core reset
    $display("bist: start over AHB");
    ahb_write(REG_BIST_CONTROL, 32'h1);
    start_cycle = cycle;
    wait_cycles(40);
    ports_blocked_expected = 1;
    bist_wait_ahb(status, done_cycle);
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(tap_status);
    bist_check_cycles(done_cycle - start_cycle, ahb_cycles, "AHB");
    bist_check_results(tap_status, "AHB");
    $display("FIGURE bist_cycles %0d", tap_cycles > ahb_cycles ? tap_cycles : ahb_cycles);

    // A request offered around the start: either the start is accepted and the request waits, or
    // the request is taken and the start is rejected.
    $display("bist: a request racing an AHB start, 16 offsets");
    race_runs = 0;
    for (int offset = -12; offset < 4; offset++) begin
      longint accepted_before;
      longint done_write;
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_ready("core reset before the race");
      accepted_before = accepted_total;
      fork
        begin
          ahb_write(REG_BIST_CONTROL, 32'h1);
          done_write = cycle;
        end
        begin
          wait_cycles(12 + offset);
          issue(pages[0], 0, 0);
        end
      join
      wait_cycles(100);
      ahb_read(REG_STATUS, status);
      if (status[1] === 1'b1 && status[4] === 1'b0) begin
        race_runs++;
        if (accepted_total != accepted_before || req0_ready !== 1'b0) begin
          fail($sformatf("race at offset %0d: BIST runs, but the request was taken or ready is high", offset));
        end
      end else if (status[1] === 1'b0 && status[4] === 1'b1) begin
        if (accepted_total != accepted_before + 1) begin
          fail($sformatf("race at offset %0d: the start was rejected, but the request was not taken", offset));
        end
      end else begin
        fail($sformatf("race at offset %0d: STATUS %08h, expected either running or rejected", offset, status));
      end
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_idle("after the race");
    end

    $display("bist: the start won the race %0d times of 16", race_runs);

    // a start after a request has been accepted is rejected and blocks nothing
    $display("bist: start after traffic is rejected");
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset after BIST");
    issue(pages[0], 0, 0);
    wait_idle("request before start");
    ahb_write(REG_BIST_CONTROL, 32'h1);
    bist_expect_rejected("over AHB after a request");
    tap_bist_start();
    bist_expect_rejected("over the TAP after a request");
    foreach (pages[k]) begin
      for (int index = 0; index < 4; index++) begin
        issue(pages[k], index, 1);
      end
    end
    wait_idle("traffic after a rejected start");
  endtask

  // Resets of each domain alone and together, in mid-traffic and across clock-crossing transfers

  bit background_traffic = 0;
  bit background_ahb = 0;
  bit background_tap = 0;
  bit ahb_loop_running = 0;
  bit tap_loop_running = 0;
  int ahb_first_checks = 0;
  int tap_first_checks = 0;
  page_t background_pool[$];

  // keep both ports busy with hits and some misses
  task automatic traffic_loop();
    page_t page;
    while (background_traffic) begin
      for (int port = 0; port < 2; port++) begin
        if (pending[port].size() < 3) begin
          page = background_pool[random_below(background_pool.size())];
          issue(page, 2 * random_below(32) + port, chance(50));
        end
      end
      @(negedge core_clk);
    end
  endtask

  // After a reset of the AHB domain, access it in the first cycle.
  task automatic ahb_first_access(input string when);
    logic [31:0] data;
    int status;
    ahb_transfer(0, REG_ID, '0, 3'b010, data, status);
    if (status != AHB_OKAY || data !== ID_VALUE) begin
      fail($sformatf("AHB read of ID in the first cycle %s: %s, %08h", when, ahb_status_name(status), data));
    end
  endtask

  // After a TAP reset, drive Run-Test/Idle from the first TCK edge and read IDCODE.
  task automatic tap_first_access(input string when);
    tap_leave_reset();
    tap_check_idcode(when);
  endtask

  // Read ID over AHB back to back; a transfer cut by an AHB reset is followed by one in the first cycle after it.
  task automatic ahb_loop();
    logic [31:0] data;
    int status;
    ahb_loop_running = 1;
    while (background_ahb) begin
      ahb_transfer(0, REG_ID, '0, 3'b010, data, status);
      if (status == AHB_ABORTED) begin
        if (!ahb_hresetn) begin
          @(posedge ahb_hresetn);
        end
        ahb_first_access("after an AHB reset in mid-traffic");
        ahb_first_checks++;
      end else if (status != AHB_OKAY || data !== ID_VALUE) begin
        fail($sformatf("AHB ID read in background: %s, %08h", ahb_status_name(status), data));
      end
    end
    ahb_loop_running = 0;
  endtask

  // Read IDCODE back to back; a scan cut by a TAP reset is followed by one from the first TCK edge after it.
  task automatic tap_loop();
    logic [63:0] data;
    tap_loop_running = 1;
    while (background_tap) begin
      tap_shift_dr(32, 64'h0, data);
      if (tap_aborted) begin
        if (!tap_trst_n) begin
          @(posedge tap_trst_n);
        end
        tap_first_access("after a TAP reset in mid-traffic");
        tap_first_checks++;
      end else if (data[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("TAP IDCODE read in background: %08h", data[31:0]));
      end
    end
    tap_loop_running = 0;
  endtask

  task automatic start_background();
    background_traffic = 1;
    background_ahb = 1;
    background_tap = 1;
    fork
      traffic_loop();
      ahb_loop();
      tap_loop();
    join_none
  endtask

  task automatic stop_background();
    background_traffic = 0;
    background_ahb = 0;
    background_tap = 0;
    wait (!ahb_loop_running && !tap_loop_running);
    wait_idle("background stopped");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int status;
    int duration;
    longint started;
    page_t page;

    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 6; k++) begin
        background_pool.push_back(new_page(s, 2 + k));
      end
    end
    for (int k = 0; k < 8; k++) begin
      background_pool.push_back(new_page(k % 4, 20 + k));
    end
    fill_latency_min = 10;
    fill_latency_max = 60;
    tap_leave_reset();

    $display("resets: background traffic on both ports, AHB and TAP");
    start_background();

    // Space the resets further apart than one TAP scan, so each one finds the previous checks done.
    for (int round = 0; round < 3; round++) begin
      wait_cycles(1000 + random_below(500));
      $display("resets: round %0d, core reset alone, %0d cycles", round, CORE_RESET_CYCLES);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(1000 + random_below(500));
      $display("resets: round %0d, AHB reset alone, %0d cycles", round, AHB_RESET_CYCLES);
      ahb_reset_pulse(AHB_RESET_CYCLES);
      wait_cycles(1000 + random_below(500));
      $display("resets: round %0d, TAP reset alone, %0d TCK cycles", round, TAP_RESET_CYCLES);
      tap_reset_pulse(TAP_RESET_CYCLES);
      wait_cycles(1000 + random_below(500));
      $display("resets: round %0d, all three resets together", round);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        ahb_reset_pulse(AHB_RESET_CYCLES);
        tap_reset_pulse(TAP_RESET_CYCLES);
      join
    end
    wait_cycles(1000);
    stop_background();
    $display("resets: %0d AHB and %0d TAP accesses in the first cycle after their resets", ahb_first_checks, tap_first_checks);
    if (ahb_first_checks < 6 || tap_first_checks < 6) begin
      fail("resets: an AHB or TAP reset did not cut a transfer short");
    end

    // a long core reset: core registers answer ERROR, ID and STATUS answer
    $display("resets: AHB accesses during a long core reset");
    background_traffic = 1;
    fork
      traffic_loop();
    join_none
    wait_cycles(500);
    fork
      core_reset_pulse(400);
      begin
        wait_cycles(60);
        ahb_expect(REG_ID, ID_VALUE, "ID during core reset");
        ahb_read(REG_STATUS, data);
        if (data[0] !== 1'b1) begin
          fail($sformatf("STATUS during core reset: bit 0 is %b, expected 1", data[0]));
        end
        ahb_expect_error(0, REG_STAT_REQUESTS, 3'b010, "core register during core reset");
      end
    join
    wait_ready("long core reset");
    wait_cycles(20);
    ahb_read(REG_STATUS, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("STATUS after core reset: bit 0 is %b, expected 0", data[0]));
    end
    stop_background();

    // measure one core-register read, then reset the core in each cycle of it
    started = cycle;
    ahb_read(REG_STAT_REQUESTS, data);
    duration = int'(cycle - started) + 4;
    $display("resets: core reset in each of %0d cycles of a core-register read", duration);
    for (int offset = 0; offset < duration; offset++) begin
      fork
        begin
          ahb_transfer(0, REG_STAT_REQUESTS, '0, 3'b010, data, status);
          if (status != AHB_OKAY && status != AHB_ERROR) begin
            fail($sformatf("core-register read with a core reset %0d cycles in: %s", offset, ahb_status_name(status)));
          end
        end
        begin
          wait_cycles(offset);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      wait_ready("core reset in a transfer");
      wait_cycles(10);
      ahb_expect(REG_STAT_REQUESTS, 32'h0, "STAT_REQUESTS after a core reset");
    end

    $display("resets: AHB reset in each cycle of a core-register read");
    for (int offset = 0; offset < duration; offset++) begin
      fork
        begin
          ahb_transfer(0, REG_STAT_REQUESTS, '0, 3'b010, data, status);
          if (status == AHB_HUNG) begin
            fail($sformatf("core-register read with an AHB reset %0d cycles in: no response", offset));
          end
        end
        begin
          wait_cycles(offset);
          ahb_reset_pulse(AHB_RESET_CYCLES);
        end
      join
      ahb_first_access("after an AHB reset in a transfer");
      ahb_expect(REG_STAT_REQUESTS, 32'h0, "STAT_REQUESTS after an AHB reset in a transfer");
      ahb_expect(REG_STAT_REQUESTS, 32'h0, "STAT_REQUESTS after an AHB reset in a transfer");
    end

    // A core reset in each cycle around a TAP BIST start: the start is ignored or the run is cut,
    // and the next start after the reset is accepted.
    $display("resets: core reset around a TAP BIST start, 13 offsets");
    for (int offset = -40; offset <= 8; offset += 4) begin
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_ready("core reset before a TAP start");
      fork
        tap_bist_start();
        begin
          wait_cycles(18 * 20 + offset);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      wait_cycles(100);
      ahb_read(REG_STATUS, data);
      if (data[4:1] !== 4'b0000) begin
        fail($sformatf("core reset %0d cycles around a TAP start: STATUS %08h, expected no run and no rejection", offset, data));
      end
      ahb_write(REG_BIST_CONTROL, 32'h1);
      wait_cycles(100);
      ahb_read(REG_STATUS, data);
      if (data[1] !== 1'b1) begin
        fail($sformatf("core reset %0d cycles around a TAP start: the next start was not accepted, STATUS %08h", offset, data));
      end
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset after the TAP starts");

    // a request in the first cycle after a core reset
    $display("resets: request waiting at the first cycle after a core reset");
    page = background_pool[0];
    for (int k = 0; k < 4; k++) begin
      issue(page, k, 1);
    end
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        wait_cycles(2);
        for (int k = 0; k < 4; k++) begin
          issue(page, k, 0);
        end
      end
    join
    wait_idle("first cycle after core reset");
  endtask

  // SCAN_MODE entered and left through the TAP, followed by the required resets

  // Run the core clock at a new period from the next rising edge on
  task automatic core_clock_period(real period);
    @(negedge core_clk);
    #0.1;
    core_period = period;
  endtask

  // Shift one bit into every chain at the tester's times after the rising edge, and strobe
  // scan_out. Toggling scan_strobe marks the strobe.
  task automatic scan_shift_cycle(real drive_ns, real strobe_ns);
    @(posedge core_clk);
    #(drive_ns);
    scan_en = 1'b1;
    scan_in = random32();
    #(strobe_ns - drive_ns);
    scan_strobe = ~scan_strobe;
  endtask

  // Drop scan_en a shift period ahead of an at-speed launch and capture pair, and hold scan_in
  // through it. The two plusargs make a faulty tester, to show the protocol checker failing.
  task automatic scan_capture(real drive_ns, real at_speed_period);
    @(posedge core_clk);
    #(drive_ns);
    scan_en = 1'b0;
    xbus_quiet = 4;
    core_clock_period(at_speed_period);
    @(posedge core_clk);
    if ($test$plusargs("scan_load_at_speed")) begin
      #(at_speed_period / 4.0);
      scan_in = ~scan_in;
    end
    if ($test$plusargs("scan_strobe_in_capture")) begin
      #(at_speed_period / 4.0);
      scan_strobe = ~scan_strobe;
    end
    core_clock_period(SCAN_SHIFT_PERIOD);
  endtask

  // Shift and capture as the tester does: scan_en and scan_in change 0.5 ns after a rising edge,
  // scan_out is strobed 3.5 ns after it, the first captured bit included, and only the launch and
  // capture edges run at speed
  task automatic scan_session();
    real at_speed_period;
    real drive_ns;
    real strobe_ns;
    real first_strobe_ns;
    at_speed_period = core_period;
    drive_ns = 0.5;
    strobe_ns = 3.5;
    void'($value$plusargs("scan_drive_ns=%f", drive_ns));
    void'($value$plusargs("scan_strobe_ns=%f", strobe_ns));
    first_strobe_ns = strobe_ns;
    void'($value$plusargs("scan_first_strobe_ns=%f", first_strobe_ns));
    tap_instruction(IR_SCAN_MODE);
    tap_check_bypass("with SCAN_MODE");
    core_clock_period(SCAN_SHIFT_PERIOD);
    for (int pattern = 0; pattern <= SCAN_PATTERNS; pattern++) begin
      for (int shift = 0; shift < SCAN_SHIFT_CYCLES; shift++) begin
        scan_shift_cycle(drive_ns, pattern > 0 && shift == 0 ? first_strobe_ns : strobe_ns);
      end
      if (pattern < SCAN_PATTERNS) begin
        scan_capture(drive_ns, at_speed_period);
      end
    end
    @(posedge core_clk);
    #(drive_ns);
    scan_en = 1'b0;
    xbus_quiet = 4;
    core_clock_period(at_speed_period);
    @(posedge core_clk);
  endtask

  task automatic check_after_scan(page_t pages[$], string when);
    logic [31:0] data;
    wait_ready(when);
    ahb_expect(REG_ID, ID_VALUE, when);
    ahb_read(REG_STATUS, data);
    if (data[5] !== 1'b0 || data[0] !== 1'b0 || data[1] !== 1'b0) begin
      fail($sformatf("STATUS %s: %08h, expected test mode 0, core out of reset, BIST idle", when, data));
    end
    tap_check_idcode(when);
    for (int round = 0; round < 2; round++) begin
      foreach (pages[k]) begin
        for (int index = 0; index < 6; index++) begin
          issue(pages[k], index, chance(60));
        end
      end
    end
    wait_idle(when);
  endtask

  task automatic test_scan();
    page_t pages[$];
    for (int k = 0; k < 12; k++) begin
      pages.push_back(new_page(k % 4, 9 + k));
    end
    tap_leave_reset();
    $display("scan: traffic before test mode");
    for (int k = 0; k < 12; k++) begin
      foreach (pages[p]) begin
        issue(pages[p], random_below(8), 1);
      end
    end
    wait_idle("before test mode");

    // leave by IR, then reset every domain
    $display("scan: SCAN_MODE through the TAP, left by IDCODE, then all resets");
    test_mode_entered = 1;
    scan_session();
    tap_instruction(IR_IDCODE);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ahb_reset_pulse(AHB_RESET_CYCLES);
      tap_reset_pulse(TAP_RESET_CYCLES);
    join
    test_mode_entered = 0;
    tap_leave_reset();
    check_after_scan(pages, "after the first scan session");

    // leave by TRST, then the AHB and core resets one after another
    $display("scan: SCAN_MODE left by TRST, then AHB and core resets in turn");
    test_mode_entered = 1;
    tap_instruction(IR_BYPASS);
    scan_session();
    tap_reset_pulse(TAP_RESET_CYCLES);
    tap_leave_reset();
    wait_cycles(50);
    ahb_reset_pulse(AHB_RESET_CYCLES);
    wait_cycles(50);
    core_reset_pulse(CORE_RESET_CYCLES);
    test_mode_entered = 0;
    check_after_scan(pages, "after the second scan session");
  endtask

  // AHB registers: ID, errors, statistics

  task automatic check_statistics(input string when, input int hits_min, input int hits_max, input int misses,
                                  input int merges, input bit merges_exact, input int parked_min, input int retries = 0);
    logic [31:0] count[8];
    logic [11:0] address;
    for (int k = 0; k < 8; k++) begin
      address = REG_STAT_REQUESTS + 12'(4 * k);
      ahb_read(address, count[k]);
    end
    $display("ahb: %s: requests %0d hits %0d misses %0d merges %0d retries %0d evictions %0d overflows %0d parked %0d", when,
             count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7]);
    if (count[0] != stat_requests) begin
      fail($sformatf("STAT_REQUESTS %s: %0d, expected %0d", when, count[0], stat_requests));
    end
    if (count[1] < hits_min || count[1] > hits_max) begin
      fail($sformatf("STAT_HITS %s: %0d, expected %0d to %0d", when, count[1], hits_min, hits_max));
    end
    if (misses >= 0 && count[2] != misses) begin
      fail($sformatf("STAT_MISSES %s: %0d, expected %0d", when, count[2], misses));
    end
    if (merges_exact ? count[3] != merges : count[3] < merges) begin
      fail($sformatf("STAT_MERGES %s: %0d, expected %s%0d", when, count[3], merges_exact ? "" : "at least ", merges));
    end
    if (count[4] != retries) begin
      fail($sformatf("STAT_RETRIES %s: %0d, expected %0d", when, count[4], retries));
    end
    if (count[5] != stat_evictions) begin
      fail($sformatf("STAT_EVICTIONS %s: %0d, expected %0d", when, count[5], stat_evictions));
    end
    if (count[6] != stat_overflows) begin
      fail($sformatf("STAT_OVERFLOWS %s: %0d, expected %0d", when, count[6], stat_overflows));
    end
    if (count[7] < parked_min) begin
      fail($sformatf("STAT_PARKED %s: %0d, expected at least %0d", when, count[7], parked_min));
    end
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    page_t cold[$];
    page_t page;
    longint base;
    int hits;

    $display("ahb: ID, CONTROL and STATUS after reset");
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL");
    ahb_read(REG_STATUS, status);
    if (status[5:0] !== 6'b000000) begin
      fail($sformatf("STATUS after reset: %08h, expected bits 5:0 clear", status));
    end
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after reset");
    ahb_expect(REG_BIST_FAIL1, 32'h0, "BIST_FAIL1 after reset");
    check_statistics("after reset", 0, 0, 0, 0, 1, 0);

    $display("ahb: ERROR for unmapped addresses and other sizes");
    ahb_expect_error(0, 12'h01C, 3'b010, "unmapped");
    ahb_expect_error(0, 12'h040, 3'b010, "unmapped");
    ahb_expect_error(1, 12'h100, 3'b010, "unmapped");
    ahb_expect_error(0, 12'hFFC, 3'b010, "unmapped");
    ahb_expect_error(0, 12'h002, 3'b010, "misaligned");
    ahb_expect_error(0, REG_ID, 3'b000, "byte");
    ahb_expect_error(0, REG_ID, 3'b001, "halfword");
    ahb_expect_error(1, REG_CONTROL, 3'b000, "byte write");
    ahb_expect(REG_ID, ID_VALUE, "ID after errors");

    // a transfer without HSEL is not taken
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_BIST_CONTROL;
    ahb_hwrite = 1'b1;
    @(negedge ahb_hclk);
    ahb_idle();
    ahb_hwdata = 32'h1;
    @(negedge ahb_hclk);
    ahb_read(REG_STATUS, status);
    if (status[1] !== 1'b0 || status[2] !== 1'b0) begin
      fail($sformatf("a write without HSEL started BIST: STATUS %08h", status));
    end

    // cold misses one at a time, then hits
    $display("ahb: statistics of misses and hits");
    for (int k = 0; k < 6; k++) begin
      page = new_page(k % 4, 11);
      cold.push_back(page);
      issue(page, 0, 0);
      wait_idle("statistics misses");
    end
    foreach (cold[k]) begin
      issue(cold[k], 2, 0);
      issue(cold[k], 3, 1);
    end
    wait_idle("statistics hits");
    check_statistics("after 6 misses and 12 hits", 12, 12, 6, 0, 1, 0);

    // one cold page, three back-to-back requests: one miss and two merges
    page = new_page(2, 12);
    base = cycle + 4;
    fill_latency_min = 100;
    fill_latency_max = 100;
    issue(page, 0, 0, base);
    issue(page, 1, 1, base + 1);
    issue(page, 2, 0, base + 2);
    wait_idle("statistics merges");
    check_statistics("after 2 merges", 12, 12, 7, 2, 1, 0);

    // an overflow with requests parked behind it
    page = new_page(3, 13);
    dram.preset_minor(page, 1, 7'd127);
    issue(page, 0, 0);
    wait_idle("statistics overflow");
    reenc_delay_min = 300;
    reenc_delay_max = 300;
    base = cycle + 4;
    issue(page, 1, 1, base);
    for (int k = 0; k < 6; k++) begin
      issue(page, 2 * k + 4, 0, base + 40 + k);
    end
    wait_idle("statistics parking");
    check_statistics("after an overflow", 13, 19, 8, 2, 0, 1);

    // STAT_CLEAR empties every counter and reads back 0
    $display("ahb: STAT_CLEAR");
    ahb_write(REG_CONTROL, 32'h1);
    ahb_expect(REG_CONTROL, 32'h0, "CONTROL after STAT_CLEAR");
    stat_requests = 0;
    stat_evictions = 0;
    model.overflows = 0;
    stat_overflows = 0;
    check_statistics("after STAT_CLEAR", 0, 0, 0, 0, 1, 0);

    // evictions counted
    $display("ahb: statistics of evictions");
    cold.delete();
    for (int k = 0; k < 6; k++) begin
      page = new_page(0, 50);
      cold.push_back(page);
      issue(page, 0, 1);
      wait_idle("statistics evictions");
    end
    if (stat_evictions < 2) begin
      fail($sformatf("six written pages in one set gave %0d evictions", stat_evictions));
    end
    check_statistics("after evictions", 0, 0, 6, 0, 1, 0);

    // Five reads of a cold page on consecutive edges fill its entry's four slots, so the fifth is
    // retried once and hits when it re-enters after the entry frees.
    $display("ahb: statistics of retries, one in each slice");
    fill_latency_min = 100;
    fill_latency_max = 100;
    for (int s = 0; s < 4; s++) begin
      page = new_page(s, 14);
      base = cycle + 4;
      for (int k = 0; k < 5; k++) begin
        issue(page, k, 0, base + k);
      end
      wait_idle("statistics retries");
    end
    check_statistics("after retries", 4, 4, 10, 12, 1, 0, 4);

    // writes to read-only registers change nothing, and reserved bits read 0
    $display("ahb: read-only registers, reserved bits, IDLE and BUSY");
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_BIST_FAIL0, 32'hFFFF_FFFF);
    ahb_write(REG_STAT_REQUESTS, 32'h1234);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_STAT_REQUESTS, 32'(stat_requests), "STAT_REQUESTS after a write");
    ahb_expect(REG_BIST_FAIL0, 32'h0, "BIST_FAIL0 after a write");
    ahb_expect(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL read");
    ahb_read(REG_STATUS, status);
    if (status[31:6] !== 26'h0) begin
      fail($sformatf("STATUS reserved bits: %08h", status));
    end
    ahb_read(REG_BIST_FAIL1, status);
    if (status[31:6] !== 26'h0) begin
      fail($sformatf("BIST_FAIL1 reserved bits: %08h", status));
    end
    ahb_idle_and_busy();

    // back-to-back reads of ID and STATUS
    $display("ahb: pipelined transfers");
    ahb_pipelined_reads();
  endtask

  // IDLE and BUSY transfers with HSEL high get a zero-wait OKAY.
  task automatic ahb_idle_and_busy();
    for (int k = 0; k < 2; k++) begin
      @(negedge ahb_hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = k == 0 ? 2'b00 : 2'b01;
      ahb_haddr = REG_BIST_CONTROL;
      ahb_hwrite = 1'b1;
      @(negedge ahb_hclk);
      ahb_idle();
      ahb_hwdata = 32'h1;
      #(ahb_period * 0.25);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB %s transfer: HREADYOUT %b HRESP %b, expected a zero-wait OKAY", k == 0 ? "IDLE" : "BUSY",
                       ahb_hreadyout, ahb_hresp));
      end
    end
    wait_cycles(100);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after IDLE and BUSY writes to BIST_CONTROL");
  endtask

  // Two reads with the second address phase in the first one's data phase
  task automatic ahb_pipelined_reads();
    logic [31:0] first;
    logic [31:0] second;
    int waits;
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    waits = 0;
    do begin
      #(ahb_period * 0.25);
      if (ahb_hreadyout !== 1'b1) begin
        @(negedge ahb_hclk);
      end
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    @(negedge ahb_hclk);
    ahb_haddr = REG_CONTROL;
    waits = 0;
    do begin
      #(ahb_period * 0.25);
      if (ahb_hreadyout !== 1'b1) begin
        @(negedge ahb_hclk);
      end
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    first = ahb_hrdata;
    @(negedge ahb_hclk);
    ahb_idle();
    waits = 0;
    do begin
      #(ahb_period * 0.25);
      if (ahb_hreadyout !== 1'b1) begin
        @(negedge ahb_hclk);
      end
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 1000);
    second = ahb_hrdata;
    if (first !== ID_VALUE || second !== 32'h0) begin
      fail($sformatf("pipelined reads of ID and CONTROL: %08h and %08h", first, second));
    end
  endtask

  // Core-domain accesses around the release of a minimum-length core reset

  localparam int RELEASE_PORT_WINDOW = 300;

  realtime core_last_rise = 0.0;
  always @(posedge core_clk) core_last_rise = $realtime;

  int release_errors = 0;
  int release_okays = 0;
  int release_in_reset = 0;

  function automatic real wrap_period(real value, real period);
    return value - $floor(value / period) * period;
  endfunction

  // Move the AHB edges to a phase of the core period after each core edge (and half a period on).
  task automatic ahb_align(real phase);
    @(posedge ahb_hclk);
    ahb_stretch = wrap_period(phase - (ahb_last_rise - core_last_rise), core_period);
    repeat (2) @(posedge ahb_hclk);
  endtask

  // One transfer from an address phase at the next rising edge but one, with each data-phase cycle
  // traced as w (wait), e (first ERROR cycle), O (OKAY) or E (last ERROR cycle).
  task automatic ahb_traced(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status, output string trace);
    string code;
    status = AHB_HUNG;
    rdata = '0;
    trace = "";

    // address phase
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    #(ahb_period * 0.25);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("AHB %s of %03h: HREADYOUT low at the planned address phase", write ? "write" : "read", address));
      ahb_idle();
      return;
    end

    // data phase
    @(negedge ahb_hclk);
    ahb_idle();
    ahb_hwdata = wdata;
    for (int waits = 0; waits < 100; waits++) begin
      #(ahb_period * 0.25);
      case ({ahb_hreadyout, ahb_hresp})
        2'b00: code = "w";
        2'b01: code = "e";
        2'b10: code = "O";
        2'b11: code = "E";
        default: code = "x";
      endcase
      trace = {trace, code};
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      @(negedge ahb_hclk);
    end
    rdata = ahb_hrdata;

    // An OKAY is waits then one ready cycle, an ERROR is waits then the two-cycle ERROR response.
    status = AHB_HUNG;
    if (trace.len() >= 1 && trace[trace.len() - 1] == "O" && trace.len() - 1 == count_waits(trace)) begin
      status = AHB_OKAY;
    end else if (trace.len() >= 2 && trace.substr(trace.len() - 2, trace.len() - 1) == "eE" &&
                 trace.len() - 2 == count_waits(trace)) begin
      status = AHB_ERROR;
    end else begin
      fail($sformatf("AHB %s of %03h: malformed response, data-phase cycles %s", write ? "write" : "read", address, trace));
    end
  endtask

  function automatic int count_waits(string trace);
    int waits;
    waits = 0;
    for (int i = 0; i < trace.len() && trace[i] == "w"; i++) begin
      waits++;
    end
    return waits;
  endfunction

  // Reset the core for a minimum length with every clock running, and put a core-domain access at the
  // slot-th AHB edge from 6 ns before the release. The ports must open at the fourth or fifth core
  // edge after the release and stay open unless an OKAY START began a run.
  task automatic release_trial(input int reset_cycles, input real release_phase, input real ahb_phase, input int slot,
                               input bit read);
    realtime assert_time;
    realtime release_time;
    realtime address_time;
    real offset;
    logic [31:0] data;
    logic [31:0] status_word;
    int status;
    string trace;
    string label;
    int open_edge;
    int close_edge;
    bit early;
    longint address_cycle;
    longint done_cycle;
    int reported;
    int errors_before;
    page_t page;

    // start from rest after a core reset, with statistics that a stale read would show
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset before a release trial");
    if (read) begin
      page = new_page(slot % 4, 60);
      issue(page, 0, 0);
      issue(page, 1, 0);
      wait_idle("requests before a release trial", 3000);
    end
    wait_cycles(20);
    ahb_align(ahb_phase);

    // plan the reset and the address phase
    @(posedge core_clk);
    assert_time = $realtime + release_phase * core_period;
    release_time = assert_time + reset_cycles * core_period;
    address_time = ahb_last_rise + ahb_period * $ceil((release_time - 6.0 - ahb_last_rise) / ahb_period);
    address_time = address_time + slot * ahb_period;
    offset = address_time - release_time;
    if (offset > 9.0) begin
      return;
    end
    label = read ? "STAT_REQUESTS read" : "START write";
    label = $sformatf("%s at %.2f ns (reset %0d, release %.2f ns and AHB %.2f ns after a core edge)", label, offset,
                      reset_cycles, release_phase * core_period, ahb_phase);
    open_edge = -1;
    close_edge = -1;
    early = 0;
    fork
      begin
        #(assert_time - $realtime);
        core_rst_n = 1'b0;
        #(release_time - $realtime);
        core_rst_n = 1'b1;
      end
      begin
        #(address_time - 0.75 * ahb_period - $realtime);
        address_cycle = cycle;
        ahb_traced(!read, read ? REG_STAT_REQUESTS : REG_BIST_CONTROL, 32'h0000_0001, data, status, trace);
      end
      begin
        #(release_time - $realtime);
        for (int edges = 1; edges <= RELEASE_PORT_WINDOW; edges++) begin
          @(posedge core_clk);
          @(negedge core_clk);
          if (req0_ready === 1'b1 && req1_ready === 1'b1 && mem_fill_ready === 1'b1) begin
            if (open_edge < 0) begin
              open_edge = edges + 1;
            end
          end else if (open_edge >= 0 && close_edge < 0) begin
            close_edge = edges + 1;
          end
          if (edges <= 2 && (req0_ready !== 1'b0 || req1_ready !== 1'b0 || mem_fill_ready !== 1'b0)) begin
            early = 1;
          end
        end
      end
    join
    $display("bist_release: %s: %s after %0d wait states (%s), ports open at edge %0d%s", label,
             ahb_status_name(status), count_waits(trace), trace, open_edge,
             close_edge > 0 ? $sformatf(", closed at edge %0d", close_edge) : "");
    if (status != AHB_OKAY && status != AHB_ERROR) begin
      return;
    end
    errors_before = errors;
    if (status == AHB_ERROR) begin
      release_errors++;
    end else begin
      release_okays++;
    end

    // outcome against the offset
    if (offset < 0.0) begin
      release_in_reset++;
      if (status != AHB_ERROR) begin
        fail($sformatf("%s: address phase in the core reset, expected ERROR, seen OKAY", label));
      end
    end
    if (offset > 3.0 * ahb_period + 0.01 && status != AHB_OKAY) begin
      fail($sformatf("%s: more than three AHB cycles after the release, expected OKAY, seen ERROR", label));
    end

    // the ports open at the fourth or fifth edge and stay open unless a run was started
    if (read || status == AHB_ERROR) begin
      if (early || open_edge < 4 || open_edge > 5) begin
        fail($sformatf("%s ended with %s: request and fill ports open at edge %0d after the release, expected edge 4 or 5",
                       label, ahb_status_name(status), open_edge));
      end
      if (close_edge > 0) begin
        fail($sformatf("%s ended with %s: request and fill ports closed at edge %0d after the release with no traffic",
                       label, ahb_status_name(status), close_edge));
      end
    end

    // an ERROR has no effect, and an OKAY read returns the counter cleared by the reset
    if (read || status == AHB_ERROR) begin
      ahb_read(REG_STATUS, status_word);
      if (status_word[4:1] !== 4'b0000) begin
        fail($sformatf("%s ended with %s: STATUS %08h afterwards, expected bits 4 to 1 clear (no BIST run)", label,
                       ahb_status_name(status), status_word));
      end
      if (read && status == AHB_OKAY && data !== 32'h0) begin
        fail($sformatf("%s ended with OKAY and read %08h, expected 0 after the core reset", label, data));
      end
      ahb_expect(REG_STAT_REQUESTS, 32'h0, "STAT_REQUESTS after a release trial");

      // Send traffic only through ports that stayed open, so one failing trial does not end the sweep.
      if (errors != errors_before) begin
        return;
      end
      page = new_page(slot % 4, 61);
      issue(page, 0, 1);
      issue(page, 1, 1);
      wait_idle("traffic after a release trial", 3000);
      ahb_expect(REG_STAT_REQUESTS, 32'h2, "STAT_REQUESTS after traffic following a release trial");
      return;
    end

    // an OKAY START runs BIST exactly once
    wait_cycles(40);
    ahb_read(REG_STATUS, status_word);
    if (status_word[1] !== 1'b1 || status_word[4] !== 1'b0) begin
      fail($sformatf("%s ended with OKAY: STATUS %08h, expected BIST running and the start not rejected", label,
                     status_word));
      return;
    end
    ports_blocked_expected = 1;
    bist_wait_ahb(status_word, done_cycle);
    bist_check_cycles(done_cycle - address_cycle, reported, "release-trial");
    wait_cycles(200);
    ahb_read(REG_STATUS, status_word);
    if (status_word[4:1] !== 4'b0110) begin
      fail($sformatf("%s ended with OKAY: STATUS %08h after the run, expected done and pass, not running, not rejected",
                     label, status_word));
    end
    ahb_expect(REG_BIST_CYCLES, 32'(reported), "BIST_CYCLES after one run");
  endtask

  task automatic test_bist_release();
    real alignments[5][2];
    int writes_in_reset;

    // AHB phase and release phase, in ns after a core edge
    alignments = '{'{0.05, 0.25}, '{0.25, 0.65}, '{0.45, 0.05}, '{0.65, 0.85}, '{0.85, 0.45}};
    tap_leave_reset();
    $display("bist_release: START writes around the release of a %0d-cycle core reset, 5 alignments",
             CORE_RESET_CYCLES);
    for (int a = 0; a < 5; a++) begin
      for (int slot = 0; slot < 7; slot++) begin
        release_trial(CORE_RESET_CYCLES, alignments[a][1] / core_period, alignments[a][0], slot, 0);
      end
    end

    $display("bist_release: START writes around the release of a 10-cycle core reset");
    for (int a = 0; a < 2; a++) begin
      for (int slot = 0; slot < 7; slot++) begin
        release_trial(10, alignments[a + 2][1] / core_period, alignments[a + 2][0], slot, 0);
      end
    end
    writes_in_reset = release_in_reset;

    $display("bist_release: STAT_REQUESTS reads around the release, 2 alignments");
    for (int a = 0; a < 2; a++) begin
      for (int slot = 0; slot < 7; slot++) begin
        release_trial(CORE_RESET_CYCLES, alignments[2 * a + 1][1] / core_period, alignments[2 * a + 1][0], slot, 1);
      end
    end

    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset after the release trials");
    $display("bist_release: %0d accesses ended with ERROR and %0d with OKAY, %0d writes with the address phase in the reset",
             release_errors, release_okays, writes_in_reset);
    if (writes_in_reset == 0 || release_okays == 0) begin
      fail("bist_release: the sweep did not reach both an address phase in the reset and an OKAY access");
    end
  endtask

  // Request and fill ports after a core release, edge by edge

  // Count edges from the release at which the ports are open, as the release trials do: open_edge
  // is the first edge with all three readies high, close_edge the first edge after it with one low.
  task automatic watch_ports(input int edges, output int open_edge, output int close_edge, output bit early);
    open_edge = -1;
    close_edge = -1;
    early = 0;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (req0_ready === 1'b1 && req1_ready === 1'b1 && mem_fill_ready === 1'b1) begin
        if (open_edge < 0) begin
          open_edge = edge_count + 1;
        end
      end else if (open_edge >= 0 && close_edge < 0) begin
        close_edge = edge_count + 1;
      end
      if (edge_count <= 2 && (req0_ready !== 1'b0 || req1_ready !== 1'b0 || mem_fill_ready !== 1'b0)) begin
        early = 1;
      end
    end
  endtask

  function automatic bit ports_closed();
    return req0_ready === 1'b0 && req1_ready === 1'b0 && mem_fill_ready === 1'b0;
  endfunction

  // Serve two writes on fresh pages and read them back in STAT_REQUESTS.
  task automatic traffic_counted(input int slice, input string phase);
    page_t page;
    logic [31:0] counted_before;
    ahb_read(REG_STAT_REQUESTS, counted_before);
    page = new_page(slice, 62);
    issue(page, 0, 1);
    issue(page, 1, 1);
    wait_idle(phase, 3000);
    ahb_expect(REG_STAT_REQUESTS, counted_before + 32'h2, phase);
  endtask

  // TAP BIST_RUN starts around the release of a core reset

  realtime tck_last_fall = 0.0;
  always @(negedge tap_tck) tck_last_fall = $realtime;

  int tap_trials_run = 0;
  int tap_trials_idle = 0;
  int tap_trials_edge = 0;

  // Move the falling edges of TCK to a phase of the core period after each core edge.
  task automatic tck_align(real phase);
    @(negedge tap_tck);
    tck_stretch = wrap_period(phase - (tck_last_fall - core_last_rise), core_period);
    repeat (2) @(negedge tap_tck);
  endtask

  // Scan a 1 into BIST_RUN so that its Update-DR, at a falling edge of TCK, comes offset ns after
  // the release of a minimum-length core reset (before it when negative). The TAP must hold
  // BIST_RUN as its instruction.
  task automatic tap_release_trial(input real offset, input real tck_phase, input bit complete);
    realtime update_time;
    realtime release_time;
    realtime assert_time;
    longint update_cycle;
    longint first_cycle;
    longint second_cycle;
    longint done_cycle;
    logic [31:0] status_word;
    logic [31:0] cycles_first;
    logic [31:0] cycles_second;
    logic [40:0] tap_status;
    string label;
    string outcome;
    int open_edge;
    int close_edge;
    int reported;
    bit early;
    bit tdo;
    bit ran;

    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset before a TAP release trial");
    wait_cycles(20);
    tck_align(tck_phase);

    // walk to Exit1-DR with a 1 shifted in
    tap_aborted = 0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, tdo);

    // Update-DR is entered at the next rising edge but one and acts at the falling edge after it
    update_time = tck_last_fall + 2.0 * tck_period;
    release_time = update_time - offset;
    assert_time = release_time - (CORE_RESET_CYCLES + 1) * core_period;
    assert_time = assert_time - wrap_period(assert_time - core_last_rise, core_period) + 0.2 * core_period;
    label = $sformatf("Update-DR at %.2f ns from the release (TCK falls %.2f ns after a core edge)", offset, tck_phase);
    fork
      begin
        #(assert_time - $realtime);
        core_rst_n = 1'b0;
        #(release_time - $realtime);
        core_rst_n = 1'b1;
      end
      begin
        tap_move(1'b1);
        update_cycle = cycle;
        tap_move(1'b0);
      end
      begin
        #(release_time - $realtime);
        watch_ports(80, open_edge, close_edge, early);
      end
    join

    // classify the trial by STATUS
    ahb_read(REG_STATUS, status_word);
    ran = status_word[1] === 1'b1;
    outcome = ran ? "one run" : "no run";
    $display("tap_release: %s: %s, STATUS %02h, ports open at edge %0d%s", label, outcome, status_word[5:0], open_edge,
             close_edge > 0 ? $sformatf(", closed at edge %0d", close_edge) : "");
    if (status_word[4] !== 1'b0 || status_word[2] !== 1'b0) begin
      fail($sformatf("tap_release: %s: STATUS %08h, expected neither done nor a rejected start", label, status_word));
    end
    if (offset < -1.05 * core_period && ran) begin
      fail($sformatf("tap_release: %s: a start more than one core cycle before the release began a BIST run", label));
    end
    if (offset > 0.05 && !ran) begin
      fail($sformatf("tap_release: %s: a start after the release began no BIST run", label));
    end
    if (offset >= -1.05 * core_period && offset <= 0.05) begin
      tap_trials_edge++;
    end

    // no run: the ports open at the fourth or fifth edge and serve traffic, and the start stays ignored
    if (!ran) begin
      tap_trials_idle++;
      if (early || open_edge < 4 || open_edge > 5 || close_edge > 0 || ports_closed()) begin
        fail($sformatf("tap_release: %s with no BIST run: ports open at edge %0d%s, expected open from edge 4 or 5",
                       label, open_edge, close_edge > 0 ? $sformatf(" and closed at edge %0d", close_edge) : ""));
        return;
      end
      traffic_counted(0, "traffic after a TAP release trial without a run");
      ahb_read(REG_STATUS, status_word);
      if (status_word[4:1] !== 4'b0000) begin
        fail($sformatf("tap_release: %s: STATUS %08h after traffic, expected no run and no rejected start", label,
                       status_word));
      end
      return;
    end

    // one run: the ports are closed and BIST_CYCLES counts from one start
    tap_trials_run++;
    if (!ports_closed()) begin
      fail($sformatf("tap_release: %s: BIST runs but the request and fill ports are open", label));
    end
    ports_blocked_expected = 1;
    first_cycle = cycle;
    ahb_read(REG_BIST_CYCLES, cycles_first);
    wait_cycles(100);
    second_cycle = cycle;
    ahb_read(REG_BIST_CYCLES, cycles_second);
    if (cycles_first == 0 || longint'(cycles_first) > cycle - update_cycle) begin
      fail($sformatf("tap_release: %s: BIST_CYCLES %0d, %0d cycles after the update", label, cycles_first,
                     cycle - update_cycle));
    end
    if (longint'(cycles_second - cycles_first) < second_cycle - first_cycle - 10 ||
        longint'(cycles_second - cycles_first) > second_cycle - first_cycle + 10) begin
      fail($sformatf("tap_release: %s: BIST_CYCLES went from %0d to %0d in %0d cycles, expected one run counting", label,
                     cycles_first, cycles_second, second_cycle - first_cycle));
    end
    if (!complete) begin
      return;
    end

    // let the last run finish, then read its results over AHB and the TAP
    bist_wait_ahb(status_word, done_cycle);
    bist_check_cycles(done_cycle - update_cycle, reported, "TAP release-trial");
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(tap_status);
    bist_check_results(tap_status, "TAP release-trial");
    if (tap_status[40] !== 1'b0) begin
      fail($sformatf("tap_release: %s: BIST_STATUS shows a rejected start after one run", label));
    end
    tap_instruction(IR_BIST_RUN);
  endtask

  task automatic test_tap_release();
    real offsets[$];
    real phases[2];

    // Update-DR from four core cycles before the release to twelve after it
    offsets = '{-4.3, -2.6, -1.45, -0.85, -0.6, -0.35, -0.12, 0.2, 0.45, 0.8, 1.3, 2.1, 3.3, 5.2, 8.1, 12.0};
    phases = '{0.62, 0.13};
    tap_leave_reset();
    tap_instruction(IR_BIST_RUN);
    $display("tap_release: BIST_RUN updates around the release of a %0d-cycle core reset, %0d offsets, 2 TCK phases",
             CORE_RESET_CYCLES, offsets.size());
    foreach (phases[p]) begin
      foreach (offsets[k]) begin
        tap_release_trial(offsets[k] * core_period, phases[p], p == 1 && k == offsets.size() - 1);
      end
    end
    tap_instruction(IR_IDCODE);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset after the TAP release trials");
    $display("tap_release: %0d trials started one run, %0d started none, %0d had the update within a core cycle before the release",
             tap_trials_run, tap_trials_idle, tap_trials_edge);
    if (tap_trials_run == 0 || tap_trials_idle == 0) begin
      fail("tap_release: the sweep did not reach both a started and an ignored BIST_RUN update");
    end
  endtask

  // STAT_CLEAR writes around the release of a core reset

  int clear_trials_counted = 0;
  int clear_trials_in_reset = 0;

  // Put a CONTROL write of STAT_CLEAR at the slot-th AHB edge from 6 ns before the release of a
  // minimum-length core reset. Requests accepted before its address phase must be cleared, and
  // requests sent after the clear has settled must all be counted, so it clears exactly once.
  task automatic clear_release_trial(input real release_phase, input real ahb_phase, input int slot);
    realtime assert_time;
    realtime release_time;
    realtime address_time;
    real offset;
    logic [31:0] data;
    logic [31:0] counted;
    logic [31:0] status_word;
    int status;
    string trace;
    string label;
    int open_edge;
    int close_edge;
    bit early;
    longint at_release;
    longint at_address;
    longint at_settled;
    longint before_write;
    longint in_window;
    longint after_clear;
    page_t page;
    int next_slice;

    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset before a clear trial");
    wait_cycles(20);
    ahb_align(ahb_phase);

    // plan the reset and the address phase
    @(posedge core_clk);
    assert_time = $realtime + release_phase;
    release_time = assert_time + CORE_RESET_CYCLES * core_period;
    address_time = ahb_last_rise + ahb_period * $ceil((release_time - 6.0 - ahb_last_rise) / ahb_period);
    address_time = address_time + slot * ahb_period;
    offset = address_time - release_time;
    label = $sformatf("STAT_CLEAR write at %.2f ns (release %.2f ns and AHB %.2f ns after a core edge)", offset,
                      release_phase, ahb_phase);
    at_release = accepted_total;
    at_address = accepted_total;
    next_slice = slot % 4;
    fork
      begin
        #(assert_time - $realtime);
        core_rst_n = 1'b0;
        #(release_time - $realtime);
        core_rst_n = 1'b1;
      end
      begin
        #(address_time - 0.75 * ahb_period - $realtime);
        ahb_traced(1, REG_CONTROL, 32'h0000_0001, data, status, trace);
      end
      begin
        #(address_time - $realtime);
        at_address = accepted_total;
      end

      // one read a port and cycle on fresh pages, taken at least a nanosecond before the address phase
      begin
        #(release_time - $realtime);
        at_release = accepted_total;
        while ($realtime + 1.5 * core_period < address_time - 1.0) begin
          for (int port = 0; port < 2; port++) begin
            if (pending[port].size() == 0 && !offering[port] && (port == 0 ? req0_ready : req1_ready) === 1'b1) begin
              page = new_page(next_slice, 50);
              next_slice = (next_slice + 1) % 4;
              issue(page, port, 0);
            end
          end
          @(negedge core_clk);
        end
      end
      begin
        #(release_time - $realtime);
        watch_ports(40, open_edge, close_edge, early);
      end
    join

    // requests sent once the clear has settled must all be counted
    repeat (2) @(posedge ahb_hclk);
    wait_cycles(10);
    at_settled = accepted_total;
    for (int k = 0; k < 4; k++) begin
      page = new_page(k, 51);
      issue(page, k % 2, 1);
    end
    wait_idle("requests after a clear trial", 3000);
    ahb_read(REG_STAT_REQUESTS, counted);
    before_write = at_address - at_release;
    in_window = at_settled - at_address;
    after_clear = accepted_total - at_settled;
    $display("clear_release: %s: %s after %0d wait states (%s), ports open at edge %0d, %0d requests before, %0d during and %0d after the write, STAT_REQUESTS %0d",
             label, ahb_status_name(status), count_waits(trace), trace, open_edge, before_write, in_window, after_clear,
             counted);
    if (offset < 0.0) begin
      clear_trials_in_reset++;
    end
    if (before_write > 0) begin
      clear_trials_counted++;
    end

    // CONTROL is an AHB-domain register, so the write is answered at once, in or out of the core reset
    if (status != AHB_OKAY || trace != "O") begin
      fail($sformatf("clear_release: %s: ended with %s after data-phase cycles %s, expected OKAY without wait states",
                     label, ahb_status_name(status), trace));
    end

    // compare the count with an OKAY, which clears once, and with an ERROR, which clears nothing
    if (status == AHB_OKAY && (counted < after_clear || counted > after_clear + in_window)) begin
      fail($sformatf("clear_release: %s: STAT_REQUESTS %0d, expected %0d to %0d (the requests after the write)", label,
                     counted, after_clear, after_clear + in_window));
    end
    if (status == AHB_ERROR && counted != before_write + in_window + after_clear) begin
      fail($sformatf("clear_release: %s: ended with ERROR, STAT_REQUESTS %0d, expected %0d (nothing cleared)", label,
                     counted, before_write + in_window + after_clear));
    end

    // the ports open as documented and the clear starts nothing
    if (early || open_edge < 4 || open_edge > 5) begin
      fail($sformatf("clear_release: %s: request and fill ports open at edge %0d after the release, expected edge 4 or 5",
                     label, open_edge));
    end
    ahb_read(REG_STATUS, status_word);
    if (status_word[4:1] !== 4'b0000) begin
      fail($sformatf("clear_release: %s: STATUS %08h, expected no BIST run and no rejected start", label, status_word));
    end
  endtask

  task automatic test_clear_release();
    real alignments[3][2];

    // AHB phase and release phase, in ns after a core edge
    alignments = '{'{0.05, 0.25}, '{0.45, 0.05}, '{0.85, 0.65}};
    $display("clear_release: STAT_CLEAR writes around the release of a %0d-cycle core reset, 3 alignments",
             CORE_RESET_CYCLES);
    for (int a = 0; a < 3; a++) begin
      for (int slot = 0; slot < 11; slot++) begin
        clear_release_trial(alignments[a][1], alignments[a][0], slot);
      end
    end
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset after the clear trials");
    $display("clear_release: %0d writes with the address phase in the reset, %0d with requests to clear before them",
             clear_trials_in_reset, clear_trials_counted);
    if (clear_trials_in_reset == 0 || clear_trials_counted == 0) begin
      fail("clear_release: the sweep did not reach both a write in the reset and a write after counted requests");
    end
  endtask

  // AHB and core resets together, with a core-domain access in flight

  localparam int OVERLAP_START = 0;
  localparam int OVERLAP_READ = 1;
  localparam int OVERLAP_CLEAR = 2;

  int overlap_aborted = 0;
  int overlap_completed = 0;

  // Move a reset edge off the core clock edges, so that the bench knows which edges see it.
  function automatic realtime off_core_edge(realtime value);
    real phase;
    phase = wrap_period(value - core_last_rise, core_period / 2.0);
    if (phase < 0.05 || phase > core_period / 2.0 - 0.05) begin
      return value + 0.1;
    end
    return value;
  endfunction

  // Start an access at an AHB edge, assert the AHB reset ahb_delay cycles later and the core reset
  // core_offset ns from it. Afterwards the slave must answer at once, the ports must open at the
  // fourth or fifth core edge after the core release, no BIST run may be going, and the next
  // START must be accepted.
  task automatic overlap_trial(input int kind, input int ahb_delay, input real core_offset, input int core_cycles,
                               input int ahb_cycles);
    realtime address_time;
    realtime ahb_assert_time;
    realtime ahb_release_time;
    realtime core_assert_time;
    realtime core_release_time;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status_word;
    int status;
    string access;
    string label;
    int open_edge;
    int close_edge;
    bit early;
    bit ahb_released;

    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset before an overlap trial");
    wait_cycles(20);

    // plan the address phase and both resets
    @(posedge ahb_hclk);
    address_time = ahb_last_rise + 2.0 * ahb_period;
    ahb_assert_time = address_time + (ahb_delay + 0.2) * ahb_period;
    ahb_release_time = ahb_assert_time + ahb_cycles * ahb_period;
    core_assert_time = off_core_edge(ahb_assert_time + core_offset);
    core_release_time = off_core_edge(core_assert_time + (core_cycles + 0.3) * core_period);
    case (kind)
      OVERLAP_START: begin
        address = REG_BIST_CONTROL;
        access = "START write";
      end
      OVERLAP_READ: begin
        address = REG_STAT_REQUESTS;
        access = "STAT_REQUESTS read";
      end
      default: begin
        address = REG_CONTROL;
        access = "STAT_CLEAR write";
      end
    endcase
    label = $sformatf("%s, AHB reset %0d cycles after the address phase for %0d cycles, core reset %.2f ns from it for %0d cycles",
                      access, ahb_delay, ahb_cycles, core_offset, core_cycles);
    ahb_released = 0;
    fork
      begin
        #(ahb_assert_time - $realtime);
        ahb_hresetn = 1'b0;
        #(ahb_release_time - $realtime);
        ahb_hresetn = 1'b1;
        ahb_released = 1;
      end
      begin
        #(core_assert_time - $realtime);
        core_rst_n = 1'b0;
        #(core_release_time - $realtime);
        core_rst_n = 1'b1;
      end

      // the access, then a read of ID in the first cycle after the AHB reset
      begin
        #(address_time - 0.75 * ahb_period - $realtime);
        ahb_transfer(kind != OVERLAP_READ, address, 32'h0000_0001, 3'b010, data, status);
        wait (ahb_released);
        ahb_first_access("after an AHB reset overlapping a core reset");
      end
      begin
        #(core_release_time - $realtime);
        watch_ports(60, open_edge, close_edge, early);
      end
    join
    $display("reset_overlap: %s: access %s, ports open at edge %0d%s", label, ahb_status_name(status), open_edge,
             close_edge > 0 ? $sformatf(", closed at edge %0d", close_edge) : "");
    if (status == AHB_ABORTED) begin
      overlap_aborted++;
    end else begin
      overlap_completed++;
    end
    if (status == AHB_HUNG) begin
      fail($sformatf("reset_overlap: %s: the access got no response", label));
    end

    // the ports open once, as documented, and no BIST run holds them
    if (early || open_edge < 4 || open_edge > 5 || close_edge > 0) begin
      fail($sformatf("reset_overlap: %s: request and fill ports open at edge %0d%s after the core release, expected from edge 4 or 5",
                     label, open_edge, close_edge > 0 ? $sformatf(" and closed at edge %0d", close_edge) : ""));
    end
    ahb_read(REG_STATUS, status_word);
    if (status_word[4:0] !== 5'b00000) begin
      fail($sformatf("reset_overlap: %s: STATUS %08h, expected core out of reset, no BIST run and no rejected start",
                     label, status_word));
    end
    ahb_expect(REG_STAT_REQUESTS, 32'h0, "STAT_REQUESTS after overlapping resets");

    // the core side of the handshake takes the next START once
    ahb_write(REG_BIST_CONTROL, 32'h1);
    wait_cycles(40);
    ahb_read(REG_STATUS, status_word);
    if (status_word[1] !== 1'b1 || status_word[4] !== 1'b0 || !ports_closed()) begin
      fail($sformatf("reset_overlap: %s: the next START gave STATUS %08h and ports %s, expected one run with the ports closed",
                     label, status_word, ports_closed() ? "closed" : "open"));
    end
    ports_blocked_expected = 1;

    // traffic after the run is cut by a core reset
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_ready("core reset after an overlap trial");
    traffic_counted(ahb_delay % 4, "traffic after an overlap trial");
  endtask

  task automatic test_reset_overlap();
    int ahb_delays[6];
    real core_offsets[6];
    int core_lengths[6];
    int ahb_lengths[6];

    // AHB reset from the address phase to the last wait state, each with a core reset around it
    ahb_delays = '{0, 0, 1, 2, 3, 5};
    core_offsets = '{0.0, -4.3, 0.7, -1.2, 2.9, 5.4};
    core_lengths = '{8, 12, 8, 10, 8, 12};
    ahb_lengths = '{2, 6, 3, 2, 4, 2};
    $display("reset_overlap: AHB and core resets together with a START write, a STAT_REQUESTS read and a STAT_CLEAR write");
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 6; k++) begin
        overlap_trial(kind, ahb_delays[k], core_offsets[k], core_lengths[k], ahb_lengths[k]);
      end
    end
    $display("reset_overlap: %0d accesses cut short by the AHB reset, %0d completed", overlap_aborted, overlap_completed);
    if (overlap_aborted == 0) begin
      fail("reset_overlap: no access was in flight when the AHB reset came");
    end
  endtask

  // reenc_done pulses with no command outstanding, which the block must ignore

  // Overflow a cached line, then send requests to its page that must wait for the engine's own pulse.
  task automatic stray_case(page_t page, longint base);
    issue(page, 1, 1, base);
    issue(page, 0, 0, base + 2);
    issue(page, 2, 1, base + 14);
    issue(page, 4, 0, base + 21);
    issue(page, 3, 0, base + 40);
  endtask

  task automatic test_reenc_done();
    page_t first;
    page_t second;
    page_t group[$];
    page_t page;
    longint base;
    int commands_before;
    int own_before;
    int strays_before;
    int before_valid;
    int at_transfer;

    reenc_delay_min = 80;
    reenc_delay_max = 80;

    // strays in every cycle with nothing outstanding, and a second overflow while the first is outstanding
    $display("reenc_done: stray pulses in every cycle with no command outstanding, two overflows");
    stray_mode = STRAY_IDLE;
    first = new_page(0, 5);
    dram.preset_minor(first, 3, 7'd127);
    second = new_page(1, 5);
    dram.preset_minor(second, 2, 7'd127);
    group.delete();
    group.push_back(first);
    group.push_back(second);
    warm(group, "stray warm-up");
    commands_before = model.commands;
    own_before = own_pulses;
    strays_before = stray_pulses;
    reenc_first_taken = -1;
    base = cycle + 4;
    issue(first, 3, 1, base);
    issue(first, 6, 0, base + 8);
    issue(first, 4, 1, base + 21);
    issue(first, 9, 0, base + 40);
    issue(second, 2, 1, base + 30);
    issue(second, 5, 0, base + 36);
    issue(second, 8, 1, base + 60);
    issue(first, 12, 1, base + 120);
    wait_idle("stray pulses while idle");
    $display("reenc_done: %0d commands, %0d own pulses, %0d stray pulses, first command taken at cycle %0d",
             model.commands - commands_before, own_pulses - own_before, stray_pulses - strays_before, reenc_first_taken);
    if (model.commands - commands_before != 2 || own_pulses - own_before != 2) begin
      fail($sformatf("reenc_done: two overflows gave %0d commands and %0d own pulses", model.commands - commands_before,
                     own_pulses - own_before));
    end
    read_back(group, "stray read-back");

    // one stray pulse at each edge from before the message to after the transfer
    $display("reenc_done: a single stray pulse at each of 24 edges around the command's transfer");
    stray_mode = STRAY_ONCE;
    before_valid = 0;
    at_transfer = 0;
    for (int k = 0; k < 24; k++) begin
      page = new_page(k % 4, 10 + k);
      dram.preset_minor(page, 1, 7'd127);
      group.delete();
      group.push_back(page);
      warm(group, "single stray warm-up");
      reenc_first_valid = -1;
      reenc_first_taken = -1;
      base = cycle + 4;
      stray_cycle = base + 6 + k;
      stray_case(page, base);
      wait_idle("single stray pulse");
      if (stray_cycle == reenc_first_valid - 1) begin
        before_valid++;
        $display("reenc_done: pulse at edge %0d, the edge before reenc_valid was first sampled", stray_cycle);
      end
      if (stray_cycle == reenc_first_taken && reenc_first_taken == reenc_first_valid) begin
        at_transfer++;
        $display("reenc_done: pulse at edge %0d, the edge that transferred the command", stray_cycle);
      end
    end
    $display("reenc_done: %0d pulses at the edge before reenc_valid was first sampled, %0d at the transferring edge",
             before_valid, at_transfer);
    if (before_valid == 0 || at_transfer == 0) begin
      fail("reenc_done: the single-pulse sweep missed the edge before the command or its transferring edge");
    end

    // strays only while the command waits for reenc_ready
    stray_mode = STRAY_WAITING;
    for (int h = 0; h < 2; h++) begin
      stray_hold_cycles = h == 0 ? 1 : 12;
      $display("reenc_done: %0d stray pulses while the command waits with reenc_ready low", stray_hold_cycles);
      page = new_page(h + 2, 40);
      dram.preset_minor(page, 1, 7'd127);
      group.delete();
      group.push_back(page);
      warm(group, "waiting stray warm-up");
      strays_before = stray_pulses;
      stray_held = 0;
      base = cycle + 4;
      stray_case(page, base);
      wait_idle("stray pulses while the command waits");
      if (stray_pulses - strays_before != stray_hold_cycles) begin
        fail($sformatf("reenc_done: %0d stray pulses sent while the command waited, expected %0d",
                       stray_pulses - strays_before, stray_hold_cycles));
      end
    end
    stray_mode = STRAY_NONE;
    $display("reenc_done: %0d own pulses and %0d stray pulses in all", own_pulses, stray_pulses);
  endtask

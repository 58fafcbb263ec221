// Counter cache top-level testbench

module ctrc_tb;
  import ctrc_ref_model_pkg::*;
  import ctrc_pkg::MSHR_ENTRIES;

  timeunit 1ns;
  timeprecision 1ps;

  // AHB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL0 = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL1 = 12'h014;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h018;
  localparam logic [11:0] REG_STAT_REQUESTS = 12'h020;
  localparam logic [11:0] REG_STAT_HITS = 12'h024;
  localparam logic [11:0] REG_STAT_MISSES = 12'h028;
  localparam logic [11:0] REG_STAT_MERGES = 12'h02C;
  localparam logic [11:0] REG_STAT_RETRIES = 12'h030;
  localparam logic [11:0] REG_STAT_EVICTIONS = 12'h034;
  localparam logic [11:0] REG_STAT_OVERFLOWS = 12'h038;
  localparam logic [11:0] REG_STAT_PARKED = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h4354_5243;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;
  localparam logic [3:0] IR_BIST_RUN = 4'h9;
  localparam logic [3:0] IR_BIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7C_0001;

  // Minimum reset lengths, each in cycles of its own clock
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 2;
  localparam int TAP_RESET_CYCLES = 1;

  // Scan session: shift period, patterns and shift cycles before each capture
  localparam real SCAN_SHIFT_PERIOD = 4.0;
  localparam int SCAN_PATTERNS = 4;
  localparam int SCAN_SHIFT_CYCLES = 40;

  // March C- takes 10 operations a word: four slices of 256 words, then the 128-word park queues
  localparam int BIST_CYCLES_FLOOR = 4 * 2560 + 1280;
  localparam int BIST_CYCLES_LIMIT = 20000;
  localparam int HIT_LATENCY_LIMIT = 8;

  localparam int WATCHDOG_CYCLES = 30000;
  localparam longint RUN_CYCLES_LIMIT = 600000;
  localparam int ERRORS_SHOWN = 20;

  // AHB status codes of a transfer
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_HUNG = 3;

  typedef struct {
    line_t line;
    bit write;
    longint not_before;
  } item_t;

  typedef struct {
    int id;
    page_t page;
    block_t data;
    longint due;
  } fill_t;

  typedef struct {
    page_t page;
    major_t major;
    longint due;
  } command_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic tap_tck = 1'b1;
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic tap_trst_n = 1'b1;
  real core_period = 1.0;
  real ahb_period = 2.5;
  real tck_period = 20.0;
  real ahb_stretch = 0.0;
  realtime ahb_last_rise = 0.0;
  real tck_stretch = 0.0;

  // request and response ports
  logic req0_valid = 1'b0;
  logic req0_ready;
  logic [63:0] req0_data = '0;
  logic req1_valid = 1'b0;
  logic req1_ready;
  logic [63:0] req1_data = '0;
  logic rsp0_valid;
  logic [20:0] rsp0_tag;
  logic [63:0] rsp0_major;
  logic [6:0] rsp0_minor;
  logic rsp1_valid;
  logic [20:0] rsp1_tag;
  logic [63:0] rsp1_major;
  logic [6:0] rsp1_minor;

  // memory controller ports
  logic mem_req_valid;
  logic mem_req_ready = 1'b0;
  logic mem_req_write;
  logic [35:0] mem_req_page;
  logic [6:0] mem_req_id;
  logic [511:0] mem_req_data;
  logic mem_fill_valid = 1'b0;
  logic mem_fill_ready;
  logic [6:0] mem_fill_id = '0;
  logic [511:0] mem_fill_data = '0;

  // re-encryption engine ports
  logic reenc_valid;
  logic reenc_ready = 1'b0;
  logic [35:0] reenc_page;
  logic [5:0] reenc_line;
  logic [511:0] reenc_block;
  logic reenc_done = 1'b0;

  // crossing bus
  logic xbus_in_valid = 1'b0;
  logic [511:0] xbus_in_data = '0;
  logic xbus_out_valid;
  logic [511:0] xbus_out_data;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // TAP and scan
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic scan_strobe = 1'b0;

  // The bench is the only AHB master, so HREADY is the slave's own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  ctrc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req0_valid(req0_valid),
    .req0_ready(req0_ready),
    .req0_data(req0_data),
    .req1_valid(req1_valid),
    .req1_ready(req1_ready),
    .req1_data(req1_data),
    .rsp0_valid(rsp0_valid),
    .rsp0_tag(rsp0_tag),
    .rsp0_major(rsp0_major),
    .rsp0_minor(rsp0_minor),
    .rsp1_valid(rsp1_valid),
    .rsp1_tag(rsp1_tag),
    .rsp1_major(rsp1_major),
    .rsp1_minor(rsp1_minor),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_page(mem_req_page),
    .mem_req_id(mem_req_id),
    .mem_req_data(mem_req_data),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_id(mem_fill_id),
    .mem_fill_data(mem_fill_data),
    .reenc_valid(reenc_valid),
    .reenc_ready(reenc_ready),
    .reenc_page(reenc_page),
    .reenc_line(reenc_line),
    .reenc_block(reenc_block),
    .reenc_done(reenc_done),
    .xbus_in_valid(xbus_in_valid),
    .xbus_in_data(xbus_in_data),
    .xbus_out_valid(xbus_out_valid),
    .xbus_out_data(xbus_out_data),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  ctrc_dram dram;
  ctrc_ref_model model;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit error_texts[string];
  longint cycle = 0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // request driver
  item_t pending[2][$];
  bit offering[2] = '{0, 0};
  item_t offered[2];
  int offered_tag[2] = '{0, 0};
  int next_tag = 1;
  longint accepted_total = 0;
  longint accepted_port[2] = '{0, 0};

  // memory controller
  int mem_ready_percent = 100;
  int fill_latency_min = 20;
  int fill_latency_max = 60;
  bit fill_hold = 0;
  int fill_release = 0;
  fill_t fills[$];
  bit fill_offering = 0;
  fill_t fill_current;
  bit fill_page_outstanding[page_t];
  bit fill_id_outstanding[int];
  int fill_count[page_t];
  int fill_requests_seen = 0;
  int evictions_seen = 0;
  bit mem_req_waiting = 0;
  longint mem_req_last = -10;
  longint fill_last = -10;
  longint reenc_last = -10;
  logic [555:0] mem_req_held = '0;

  // re-encryption engine
  int reenc_ready_percent = 100;
  int reenc_delay_min = 20;
  int reenc_delay_max = 40;
  command_t commands[$];
  bit reenc_waiting = 0;
  logic [553:0] reenc_held = '0;
  bit reenc_done_last = 0;
  longint reenc_rise_cycle = -1;
  longint page_answered[page_t];
  int page_latency[page_t];

  // engine that also pulses reenc_done with no command outstanding
  localparam int STRAY_NONE = 0;
  localparam int STRAY_IDLE = 1;
  localparam int STRAY_ONCE = 2;
  localparam int STRAY_WAITING = 3;
  int stray_mode = STRAY_NONE;
  longint stray_cycle = -1;
  int stray_hold_cycles = 0;
  int stray_held = 0;
  int stray_pulses = 0;
  int own_pulses = 0;
  longint reenc_first_valid = -1;
  longint reenc_first_taken = -1;
  bit page_held[page_t];
  longint page_held_since[page_t];

  // crossing bus
  bit xbus_busy = 1;
  bit xbus_checking = 0;
  int xbus_quiet = 0;
  logic [512:0] xbus_history[3];
  longint xbus_checked = 0;

  // reset monitors
  int core_reset_cycles = 0;
  bit judging = 0;
  bit ports_blocked_expected = 0;
  bit test_mode_entered = 0;

  // Hold the scan session to the tester protocol that the scan exceptions rest on
  ctrc_scan_protocol u_scan_protocol (
    .core_clk(core_clk),
    .test_mode(test_mode_entered),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .strobe(scan_strobe)
  );

  // measurements
  bit measure_latency = 0;
  int worst_latency = 0;
  int best_latency = 1000;
  longint window_start = -1;
  longint window_end = -1;
  longint window_accepted = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  longint last_progress = 0;
  int stat_requests = 0;
  int stat_overflows = 0;
  int stat_evictions = 0;

  // pages in use
  bit page_used[page_t];

  // reporting

  // Show the first errors, and later ones only when their text is new.
  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN || (!error_texts.exists(text) && error_texts.size() < 3 * ERRORS_SHOWN)) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    error_texts[text] = 1;
  endfunction

  function automatic void flush_model_errors();
    while (model != null && model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  task automatic finish_run();
    flush_model_errors();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic abandon(string text);
    fail(text);
    finish_run();
  endtask

  // random numbers

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int bound);
    return bound <= 1 ? 0 : int'(random32() % bound);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic block_t random_block();
    block_t block;
    for (int i = 0; i < 16; i++) begin
      block[32 * i +: 32] = random32();
    end
    return block;
  endfunction

  // addresses

  // Pick an unused page that the hash steers to a slice and that lands in a set.
  function automatic page_t new_page(int slice, int set);
    page_t page;
    do begin
      page = page_at(slice, set, {random32(), random32()});
    end while (page_used.exists(page));
    page_used[page] = 1;
    return page;
  endfunction

  function automatic line_t line_of(page_t page, int index);
    return {page, 6'(index)};
  endfunction

  // A line always travels on one request port, as on one DDR5 channel.
  function automatic int port_of(line_t line);
    return int'(line[0]);
  endfunction

  function automatic void issue(page_t page, int index, bit write, longint not_before = 0);
    item_t item;
    item.line = line_of(page, index);
    item.write = write;
    item.not_before = not_before;
    pending[port_of(item.line)].push_back(item);
  endfunction

  function automatic int pending_total();
    return pending[0].size() + pending[1].size() + int'(offering[0]) + int'(offering[1]);
  endfunction

  function automatic bit traffic_idle();
    return pending_total() == 0 && model.outstanding.size() == 0 && fills.size() == 0 && !fill_offering &&
           commands.size() == 0 && !reenc_waiting && !mem_req_waiting;
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // A stretch lengthens one low phase, which moves the AHB edges against the core edges.
  initial begin
    #0.13;
    forever begin
      ahb_hclk = 1'b1;
      ahb_last_rise = $realtime;
      #(ahb_period / 2.0);
      ahb_hclk = 1'b0;
      #(ahb_period / 2.0 + ahb_stretch);
      ahb_stretch = 0.0;
    end
  end

  // Give TCK a falling edge before the first core edge. Test mode is a falling-edge TAP register,
  // and from a random start it could otherwise hold the core and AHB resets released until the
  // first falling edge of TCK, 10 ns into the reset. A stretch lengthens one high phase, which
  // moves the falling edges, where Update-DR acts, against the core edges.
  initial begin
    tap_tck = 1'b1;
    #0.15;
    forever begin
      tap_tck = 1'b0;
      #(tck_period / 2.0);
      tap_tck = 1'b1;
      #(tck_period / 2.0 + tck_stretch);
      tck_stretch = 0.0;
    end
  end

  // Core-domain agents. Everything the core domain drives is sampled at the falling edge of
  // core_clk, where the registered outputs are settled, and the bench drives its inputs there for
  // the next rising edge. Cycle N of the bench ends at rising edge N.

  always @(negedge core_clk) begin
    cycle++;
    if (cycle == window_start) begin
      window_start_ns = $realtime;
    end
    if (cycle == window_end) begin
      window_end_ns = $realtime;
    end
    if (model != null) begin
      model.now = cycle;
      core_reset_monitor();
      crossing_agent();
      response_monitor();
      request_agent();
      memory_agent();
      reenc_agent();
      flush_model_errors();
      watchdog();
    end
  end

  task automatic core_reset_monitor();
    if (!core_rst_n) begin
      core_reset_cycles++;
      judging = 1;
      if (core_reset_cycles == 1) begin
        core_domain_reset();
      end
      if (req0_ready || req1_ready) begin
        fail($sformatf("request ready high (%b%b) in core reset, cycle %0d of the reset", req1_ready, req0_ready,
                       core_reset_cycles));
      end
      if (mem_fill_ready) begin
        fail($sformatf("mem_fill_ready high in core reset, cycle %0d of the reset", core_reset_cycles));
      end

      // registered outputs are cleared by the first edge in reset
      if (core_reset_cycles >= 2) begin
        if (rsp0_valid || rsp1_valid || mem_req_valid || reenc_valid) begin
          fail($sformatf("output valid in core reset: rsp %b%b mem_req %b reenc %b", rsp1_valid, rsp0_valid, mem_req_valid,
                         reenc_valid));
        end
      end
    end else begin
      core_reset_cycles = 0;
    end
  endtask

  // drop what the reset discards, and keep the models' DRAM
  function automatic void core_domain_reset();
    model.reset();
    fills.delete();
    fill_offering = 0;
    fill_page_outstanding.delete();
    fill_id_outstanding.delete();
    commands.delete();
    mem_req_waiting = 0;
    reenc_waiting = 0;
    ports_blocked_expected = 0;
    stat_requests = 0;
    stat_overflows = 0;
    stat_evictions = 0;
    model.clear_counts();
  endfunction

  function automatic bit core_active();
    return judging && core_reset_cycles == 0 && !test_mode_entered;
  endfunction

  // Check the crossing bus, then offer the next word.
  task automatic crossing_agent();
    logic [512:0] expected;
    expected = xbus_history[(cycle - 2) % 3];
    if (xbus_checking && xbus_quiet == 0 && scan_en == 1'b0) begin
      if (xbus_out_valid !== expected[512] || (expected[512] && xbus_out_data !== expected[511:0])) begin
        fail($sformatf("crossing bus: expected valid %b data %h.. two cycles after input, seen valid %b data %h..",
                       expected[512], expected[511:448], xbus_out_valid, xbus_out_data[511:448]));
      end else begin
        xbus_checked++;
      end
    end
    if (xbus_quiet > 0) begin
      xbus_quiet--;
    end
    xbus_in_valid = xbus_busy && chance(90);
    xbus_in_data = random_block();
    xbus_history[cycle % 3] = {xbus_in_valid, xbus_in_data};
    if (cycle >= 3 && judging) begin
      xbus_checking = 1;
    end
  endtask

  task automatic response_monitor();
    request_t request;
    int latency;
    if (!core_active()) begin
      return;
    end
    for (int port = 0; port < 2; port++) begin
      logic valid;
      logic [20:0] tag;
      logic [63:0] major;
      logic [6:0] minor;
      valid = port == 0 ? rsp0_valid : rsp1_valid;
      tag = port == 0 ? rsp0_tag : rsp1_tag;
      major = port == 0 ? rsp0_major : rsp1_major;
      minor = port == 0 ? rsp0_minor : rsp1_minor;
      if (valid === 1'b1) begin
        int overflows_before;
        last_progress = cycle;
        overflows_before = model.overflows;
        if (model.respond(port, int'(tag), major, minor, request)) begin
          if (stray_mode != STRAY_NONE) begin
            held_page_check(request, model.overflows != overflows_before);
          end
          latency = int'(cycle - request.cycle);
          page_answered[request.line[41:6]] = cycle;
          page_latency[request.line[41:6]] = latency;
          if (measure_latency && latency > worst_latency) begin
            worst_latency = latency;
          end
          if (measure_latency && latency < best_latency) begin
            best_latency = latency;
          end
        end
      end else if (valid !== 1'b0) begin
        fail($sformatf("rsp%0d_valid is %b", port, valid));
      end
    end
    stat_overflows = model.overflows;
  endtask

  // A page is held from its overflow's answer until the engine's own pulse for its command.
  function automatic void held_page_check(request_t request, bit overflowed);
    page_t page;
    page = request.line[41:6];
    if (page_held.exists(page)) begin
      fail($sformatf("%s answered at cycle %0d, before the engine's own reenc_done for the page's command (overflow answered at cycle %0d)",
                     model.describe(request), cycle, page_held_since[page]));
    end
    if (overflowed) begin
      page_held[page] = 1;
      page_held_since[page] = cycle;
    end
  endfunction

  // Offer requests in order on each port and record those taken at the coming edge.
  task automatic request_agent();
    logic ready;
    for (int port = 0; port < 2; port++) begin
      ready = port == 0 ? req0_ready : req1_ready;
      if (!offering[port] && pending[port].size() > 0 && pending[port][0].not_before <= cycle) begin
        offered[port] = pending[port].pop_front();
        offered_tag[port] = next_tag;
        next_tag = next_tag == 2097151 ? 1 : next_tag + 1;
        offering[port] = 1;
      end
      if (port == 0) begin
        req0_valid = offering[0];
        req0_data = {offered[0].write, 21'(offered_tag[0]), offered[0].line};
      end else begin
        req1_valid = offering[1];
        req1_data = {offered[1].write, 21'(offered_tag[1]), offered[1].line};
      end
      if (ports_blocked_expected && ready === 1'b1) begin
        fail($sformatf("req%0d_ready high after a BIST start, before the next core reset", port));
      end
      if (offering[port] && ready === 1'b1) begin
        if (core_active()) begin
          model.accept(offered_tag[port], port, offered[port].line, offered[port].write);
          accepted_total++;
          accepted_port[port]++;
          stat_requests++;
          last_progress = cycle;
          if (cycle >= window_start && cycle < window_end) begin
            window_accepted++;
          end
        end
        offering[port] = 0;
      end
    end
  endtask

  // Memory controller: fill requests and evictions in, fills out in any order.
  task automatic memory_agent();
    logic [555:0] word;
    int pick;
    fill_t fill;
    if (ports_blocked_expected && mem_fill_ready === 1'b1) begin
      fail("mem_fill_ready high after a BIST start, before the next core reset");
    end

    // junk fill offered in reset, which the block must not take
    if (!core_active()) begin
      mem_req_ready = 1'b0;
      mem_fill_valid = judging && !core_rst_n;
      mem_fill_id = 7'(random32());
      mem_fill_data = random_block();
      return;
    end

    // fill request and eviction channel
    mem_req_ready = chance(mem_ready_percent);
    word = {mem_req_write, mem_req_page, mem_req_id, mem_req_data};
    if (mem_req_waiting && (mem_req_valid !== 1'b1 || word !== mem_req_held)) begin
      fail("mem_req changed or dropped while waiting for mem_req_ready");
    end
    mem_req_waiting = 0;
    if (mem_req_valid === 1'b1) begin
      if (mem_req_ready) begin
        last_progress = cycle;
        if (cycle - mem_req_last < 2) begin
          fail("two memory requests on consecutive edges");
        end
        mem_req_last = cycle;
        if (mem_req_write) begin
          check_eviction_pinned(mem_req_page);
          model.eviction(mem_req_page, mem_req_data);
          dram.write(mem_req_page, mem_req_data);
          evictions_seen++;
          stat_evictions++;
        end else begin
          fill_request(mem_req_page, int'(mem_req_id));
        end
      end else begin
        mem_req_waiting = 1;
        mem_req_held = word;
      end
    end

    // fill channel
    if (fill_offering && mem_fill_ready === 1'b1) begin
      if (cycle - fill_last < 2) begin
        fail("two fills taken on consecutive edges");
      end
      fill_last = cycle;
      fill_offering = 0;
      fill_page_outstanding.delete(fill_current.page);
      fill_id_outstanding.delete(fill_current.id);
      last_progress = cycle;
    end
    if (!fill_offering && (!fill_hold || fill_release > 0)) begin
      pick = -1;
      for (int i = 0; i < fills.size(); i++) begin
        if (fills[i].due <= cycle && (pick < 0 || chance(50))) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        fill_current = fills[pick];
        fills.delete(pick);
        fill_offering = 1;
        if (fill_hold) begin
          fill_release--;
        end
      end
    end
    mem_fill_valid = fill_offering;
    mem_fill_id = 7'(fill_current.id);
    mem_fill_data = fill_current.data;
  endtask

  // A page's way is pinned from its overflow until its release, so the page is never evicted
  // while the engine has its command, nor while the command waits for reenc_ready.
  function automatic void check_eviction_pinned(page_t page);
    bit held;
    held = reenc_valid === 1'b1 && reenc_page == page;
    foreach (commands[k]) begin
      if (commands[k].page == page) begin
        held = 1;
      end
    end
    if (held) begin
      fail($sformatf("eviction of page %09h while its re-encryption command is outstanding", page));
    end
  endfunction

  // Take a fill request. The block is read from DRAM now, so an eviction accepted earlier is seen.
  function automatic void fill_request(page_t page, int id);
    fill_t fill;
    fill_requests_seen++;
    if (id[6:5] != slice_of(page)) begin
      fail($sformatf("fill request for page %09h with id %02h: the page belongs to slice %0d", page, id, slice_of(page)));
    end
    if (fill_id_outstanding.exists(id)) begin
      fail($sformatf("fill request id %02h reused while outstanding", id));
    end
    if (fill_page_outstanding.exists(page)) begin
      fail($sformatf("second fill request for page %09h while one is outstanding", page));
    end
    fill_page_outstanding[page] = 1;
    fill_id_outstanding[id] = 1;
    fill_count[page] = fill_count.exists(page) ? fill_count[page] + 1 : 1;
    fill.id = id;
    fill.page = page;
    fill.data = dram.read(page);
    fill.due = cycle + random_range(fill_latency_min, fill_latency_max);
    fills.push_back(fill);
  endfunction

  // Re-encryption engine: commands in, reenc_done in command order after a delay.
  task automatic reenc_agent();
    logic [553:0] word;
    command_t command;
    int outstanding;
    if (!core_active()) begin
      reenc_ready = 1'b0;
      reenc_done = 1'b0;
      reenc_done_last = 0;
      return;
    end

    // Commands taken at earlier edges and not yet pulsed are the ones outstanding at the coming edge.
    outstanding = commands.size();
    reenc_ready = chance(reenc_ready_percent);
    if (reenc_valid === 1'b1 && reenc_first_valid < 0) begin
      reenc_first_valid = cycle;
    end
    if (stray_mode != STRAY_NONE) begin
      reenc_ready = 1'b1;
      if (stray_mode == STRAY_WAITING && reenc_valid === 1'b1 && outstanding == 0 && stray_held < stray_hold_cycles) begin
        reenc_ready = 1'b0;
        stray_held++;
      end
    end
    word = {reenc_page, reenc_line, reenc_block};
    if (reenc_waiting && (reenc_valid !== 1'b1 || word !== reenc_held)) begin
      fail("reenc command changed or dropped while waiting for reenc_ready");
    end

    // check the page's earlier responses against the rise of reenc_valid
    if (reenc_valid === 1'b1) begin
      if (!reenc_waiting) begin
        command_rise(reenc_page, reenc_block[63:0]);
      end
      if (page_answered.exists(reenc_page) && page_answered[reenc_page] == cycle) begin
        fail($sformatf("response to page %09h in a cycle with its re-encryption command on reenc_valid, which must rise at least one cycle after the page's earlier responses",
                       reenc_page));
      end
    end
    reenc_waiting = 0;
    if (reenc_valid === 1'b1) begin
      if (reenc_ready) begin
        last_progress = cycle;
        if (cycle - reenc_last < 2) begin
          fail("two re-encryption commands on consecutive edges");
        end
        reenc_last = cycle;
        model.reenc_command(reenc_page, reenc_line, reenc_block);
        command.page = reenc_page;
        command.major = reenc_block[63:0];
        command.due = cycle + random_range(reenc_delay_min, reenc_delay_max);
        commands.push_back(command);
        stray_held = 0;
        if (reenc_first_taken < 0) begin
          reenc_first_taken = cycle;
        end
      end else begin
        reenc_waiting = 1;
        reenc_held = word;
      end
    end
    reenc_done = 1'b0;
    if (commands.size() > 0 && commands[0].due <= cycle && !reenc_done_last) begin
      reenc_done = 1'b1;
      model.reenc_done(commands[0].page, commands[0].major);
      page_held.delete(commands[0].page);
      own_pulses++;
      commands.pop_front();
      last_progress = cycle;
    end else if (outstanding == 0 && stray_due()) begin
      reenc_done = 1'b1;
      stray_pulses++;
    end
    reenc_done_last = reenc_done && stray_mode == STRAY_NONE;
  endtask

  // Pulse with no command outstanding, which the block must ignore
  function automatic bit stray_due();
    case (stray_mode)
      STRAY_IDLE: return 1;
      STRAY_ONCE: return cycle == stray_cycle;
      STRAY_WAITING: return reenc_valid === 1'b1 && reenc_ready == 1'b0;
      default: return 0;
    endcase
  endfunction

  // The overflowing write and every earlier response of the page are presented before the command
  // rises. Later requests to the page wait for reenc_done, so none of them can be answered here.
  function automatic void command_rise(page_t page, major_t major);
    reenc_rise_cycle = cycle;
    if (!model.pages.exists(page) || !model.pages[page].overflow_line.exists(major)) begin
      fail($sformatf("reenc_valid rose for page %09h major %016h before the overflowing write was answered", page, major));
    end
  endfunction

  task automatic watchdog();
    if (cycle > RUN_CYCLES_LIMIT) begin
      abandon($sformatf("watchdog: the run passed %0d cycles", RUN_CYCLES_LIMIT));
    end
    if (core_active() && !fill_hold && !traffic_idle() && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles with %0d requests waiting, %0d outstanding, %0d fills, %0d commands",
                     WATCHDOG_CYCLES, pending_total(), model.outstanding.size(), fills.size(), commands.size()));
      foreach (model.outstanding[tag]) begin
        $display("  outstanding: %s", model.describe(model.outstanding[tag]));
        break;
      end
      finish_run();
    end
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait for every request to be answered and every fill and command to finish.
  task automatic wait_idle(string phase, int limit = 200000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(negedge core_clk);
      quiet = traffic_idle() && mem_req_valid !== 1'b1 ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles (%0d waiting, %0d outstanding)", phase, limit, pending_total(),
                       model.outstanding.size()));
        foreach (model.outstanding[tag]) begin
          $display("  outstanding: %s", model.describe(model.outstanding[tag]));
          break;
        end
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(string phase);
    int waited;
    waited = 0;
    while (!(req0_ready === 1'b1 && req1_ready === 1'b1)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        abandon($sformatf("%s: request ready did not rise within 2000 cycles of the core reset", phase));
      end
    end
  endtask

  // resets

  // Assert a reset between a rising and a falling edge of its clock, so the bench knows which edges see it.
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse(int cycles);
    @(posedge ahb_hclk);
    #(ahb_period * 0.2);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge ahb_hclk);
    #(ahb_period * 0.2);
    ahb_hresetn = 1'b1;
  endtask

  task automatic tap_reset_pulse(int cycles);
    @(posedge tap_tck);
    #(tck_period * 0.2);
    tap_trst_n = 1'b0;
    repeat (cycles) @(posedge tap_tck);
    #(tck_period * 0.2);
    tap_trst_n = 1'b1;
  endtask

  task automatic all_resets();
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ahb_reset_pulse(AHB_RESET_CYCLES);
      tap_reset_pulse(TAP_RESET_CYCLES);
    join
  endtask

  // AHB-Lite master: drives at the falling edge of HCLK, samples a quarter period later

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output int status);
    int waits;
    bit error_first;
    status = AHB_OKAY;
    rdata = '0;

    // address phase
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    forever begin
      #(ahb_period * 0.25);
      if (!ahb_hresetn) begin
        ahb_idle();
        status = AHB_ABORTED;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 1000) begin
        ahb_idle();
        status = AHB_HUNG;
        return;
      end
      @(negedge ahb_hclk);
    end

    // data phase
    @(negedge ahb_hclk);
    ahb_idle();
    ahb_hwdata = wdata;
    error_first = 0;
    waits = 0;
    forever begin
      #(ahb_period * 0.25);
      if (!ahb_hresetn) begin
        status = AHB_ABORTED;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      error_first = ahb_hresp === 1'b1;
      waits++;
      if (waits > 1000) begin
        status = AHB_HUNG;
        return;
      end
      @(negedge ahb_hclk);
    end
    rdata = ahb_hrdata;
    if (ahb_hresp === 1'b1) begin
      status = AHB_ERROR;
      if (!error_first) begin
        fail($sformatf("AHB ERROR at %03h in one cycle: the first cycle of an ERROR response must have HREADYOUT low",
                       address));
      end
    end else if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB HRESP is %b at %03h", ahb_hresp, address));
    end
  endtask

  function automatic string ahb_status_name(int status);
    case (status)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "aborted by reset";
      default: return "no response";
    endcase
  endfunction

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_transfer(0, address, '0, 3'b010, data, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("AHB read of %03h: expected OKAY, seen %s", address, ahb_status_name(status)));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    ahb_transfer(1, address, data, 3'b010, unused, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("AHB write of %03h: expected OKAY, seen %s", address, ahb_status_name(status)));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("AHB %s at %03h: expected %08h, seen %08h", what, address, expected, data));
    end
  endtask

  // Read a statistics counter to show that a phase reached the case it was written for.
  task automatic expect_counted(input logic [11:0] address, input int least, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    $display("%s: %0d counted", what, data);
    if (data < least) begin
      fail($sformatf("%s: counter %03h is %0d, expected at least %0d", what, address, data, least));
    end
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    int status;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, status);
    if (status != AHB_ERROR) begin
      fail($sformatf("AHB %s (%s of %03h, size %0d): expected ERROR, seen %s", what, write ? "write" : "read", address,
                     size, ahb_status_name(status)));
    end
  endtask

  // TAP driver: TMS and TDI change at the falling edge of TCK, TDO is sampled before the rising edge

  bit tap_aborted = 0;

  // Once a TAP reset has cut an operation short, the rest of its steps do nothing.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    tdo = 1'b0;
    if (tap_aborted) begin
      return;
    end
    @(negedge tap_tck);
    if (!tap_trst_n) begin
      tap_aborted = 1;
      return;
    end
    tap_tms = tms;
    tap_tdi = tdi;
    #(tck_period * 0.4);
    tdo = tap_tdo;
    if (!tap_trst_n) begin
      tap_aborted = 1;
    end
  endtask

  // Outside Shift-IR and Shift-DR, TDO is low.
  task automatic tap_move(input bit tms);
    bit tdo;
    tap_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0 && !tap_aborted && tap_trst_n) begin
      fail("tap_tdo high outside Shift-IR and Shift-DR");
    end
  endtask

  // The TAP's reset is released through a synchroniser, so the controller stays in Test-Logic-Reset
  // for two TCK edges after tap_trst_n rises. Three Run-Test/Idle moves end in Run-Test/Idle either way.
  task automatic tap_leave_reset();
    tap_aborted = 0;
    repeat (3) tap_move(1'b0);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_aborted = 0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    tap_aborted = 0;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (tap_aborted) begin
      fail($sformatf("TAP instruction %h cut short by a TAP reset", instruction));
    end else if (captured !== 4'b0001) begin
      fail($sformatf("TAP IR capture: expected 0001, seen %b", captured));
    end
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] data;
    tap_shift_dr(32, 64'h0, data);
    if (tap_aborted) begin
      fail($sformatf("TAP IDCODE %s cut short by a TAP reset", when));
    end else if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("TAP IDCODE %s: expected %08h, seen %08h", when, IDCODE_VALUE, data[31:0]));
    end
  endtask

  task automatic tap_check_bypass(input string when);
    logic [63:0] data;
    tap_shift_dr(17, 64'h0_A5C3, data);
    if (data[16:0] !== {16'hA5C3, 1'b0}) begin
      fail($sformatf("TAP BYPASS %s: expected %05h, seen %05h", when, {16'hA5C3, 1'b0}, data[16:0]));
    end
  endtask

  task automatic tap_bist_status(output logic [40:0] status);
    logic [63:0] data;
    tap_shift_dr(41, 64'h0, data);
    status = data[40:0];
  endtask

  task automatic tap_bist_start();
    logic [63:0] data;
    tap_instruction(IR_BIST_RUN);
    tap_shift_dr(1, 64'h1, data);
  endtask

  // start of every run

  // Assert every reset before the first clock edge, then release each after its minimum length.
  task automatic power_up();
    dram = new();
    model = new(dram);
    #0.1;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    tap_trst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(core_period * 0.2);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        #(ahb_period * 0.2);
        ahb_hresetn = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tap_tck);
        #(tck_period * 0.2);
        tap_trst_n = 1'b1;
      end
    join
    wait_ready("power-up");
    $display("reset done at cycle %0d", cycle);
  endtask

`include "tb/ctrc_tb_tests.svh"

  task automatic run_test(string name);
    $display("test %s", name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "misses": test_misses();
      "overflow": test_overflow();
      "writeback": test_writeback();
      "random": test_random();
      "stress": test_stress();
      "resets": test_resets();
      "scan": test_scan();
      "ahb": test_ahb();
      "bist_release": test_bist_release();
      "reenc_done": test_reenc_done();
      "tap_release": test_tap_release();
      "clear_release": test_clear_release();
      "reset_overlap": test_reset_overlap();
      default: abandon($sformatf("unknown test %s", name));
    endcase
    wait_idle($sformatf("end of %s", name));
  endtask

  // One run can take several tests, separated by commas, one after another.
  initial begin
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h5EED_0000_0000_0000);
    $display("test %s seed %0d core period %.3f ns", test_name, seed, core_period);
    power_up();
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    model.final_check();
    flush_model_errors();
    $display("totals: %0d requests, %0d answered since the last core reset, %0d fill requests, %0d evictions, %0d overflows, %0d commands, %0d crossing-bus cycles",
             accepted_total, model.answered, fill_requests_seen, evictions_seen, model.overflows, model.commands,
             xbus_checked);
    finish_run();
  end

endmodule

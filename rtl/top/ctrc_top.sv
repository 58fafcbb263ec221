// Counter cache top level

module ctrc_top
  import ctrc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [63:0]  req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [63:0]  req1_data,

  output logic         rsp0_valid,
  output logic [20:0]  rsp0_tag,
  output logic [63:0]  rsp0_major,
  output logic [6:0]   rsp0_minor,
  output logic         rsp1_valid,
  output logic [20:0]  rsp1_tag,
  output logic [63:0]  rsp1_major,
  output logic [6:0]   rsp1_minor,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [35:0]  mem_req_page,
  output logic [6:0]   mem_req_id,
  output logic [511:0] mem_req_data,
  input  logic         mem_fill_valid,
  output logic         mem_fill_ready,
  input  logic [6:0]   mem_fill_id,
  input  logic [511:0] mem_fill_data,

  output logic         reenc_valid,
  input  logic         reenc_ready,
  output logic [35:0]  reenc_page,
  output logic [5:0]   reenc_line,
  output logic [511:0] reenc_block,
  input  logic         reenc_done,

  input  logic         xbus_in_valid,
  input  logic [511:0] xbus_in_data,
  output logic         xbus_out_valid,
  output logic [511:0] xbus_out_data,

  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int IN_COUNT_BITS = $clog2(IN_QUEUE_DEPTH + 1);
  localparam int RSP_COUNT_BITS = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int RSP_BITS = REQ_TAG_BITS + MAJOR_BITS + MINOR_BITS;
  localparam int BLOCKED = 4 + REENC_TABLE_ENTRIES;

  // clocks, resets and test mode
  logic test_mode;
  logic core_rst_sync_n;
  logic ahb_clk;
  logic ahb_rst_sync_n;
  logic [2:0] port_reset_q;

  // request steering and input queues
  logic                             ports_blocked;
  logic [1:0]                       request_ready;
  logic [3:0]                       first_valid;
  logic                             first_cancel;
  logic [64:0]                      first_data;
  logic [3:0]                       second_valid;
  logic                             second_cancel;
  logic [64:0]                      second_data;
  logic [3:0][IN_COUNT_BITS-1:0]    queue_count;
  logic [3:0]                       queue_pop;
  logic [3:0]                       in_valid;
  logic [3:0]                       in_ready;
  logic [3:0]                       in_port;
  logic [3:0][63:0]                 in_data;
  logic [1:0]                       request_event;
  logic [1:0]                       parked_event;
  logic                             request_accepted;

  // park queues
  logic [1:0]                       park_push;
  logic [1:0][63:0]                 park_push_data;
  logic [1:0]                       park_push_possible;
  logic [1:0]                       park_room_next;
  logic [1:0]                       park_not_empty;
  logic [1:0]                       park_head_valid;
  logic [1:0]                       park_head_clear;
  logic [1:0][63:0]                 park_head_data;
  logic [1:0]                       park_pop;
  logic [BLOCKED-1:0]               blocked_valid;
  logic [BLOCKED-1:0][PAGE_BITS-1:0] blocked_page;
  logic                             blocked_grew;

  // slice responses
  logic [3:0]                       slice_rsp_valid;
  logic [3:0]                       slice_rsp_port;
  logic [3:0][REQ_TAG_BITS-1:0]     slice_rsp_tag;
  logic [3:0][MAJOR_BITS-1:0]       slice_rsp_major;
  logic [3:0][MINOR_BITS-1:0]       slice_rsp_minor;
  logic [3:0][RSP_BITS-1:0]         slice_rsp_payload;
  logic [3:0][1:0]                  slice_credit;
  logic [1:0]                       port_valid;
  logic [1:0][RSP_BITS-1:0]         port_payload;
  logic [3:0][1:0][RSP_COUNT_BITS-1:0] rsp_queue_count;
  logic [3:0][1:0]                  rsp_queue_pop;

  // slice outbound channels and fills
  logic [3:0]                       out_valid;
  logic [3:0]                       out_ready;
  logic [3:0][1:0]                  out_kind;
  logic [3:0][PAGE_BITS-1:0]        out_page;
  logic [3:0][ENTRY_BITS-1:0]       out_entry;
  logic [3:0][5:0]                  out_line;
  logic [3:0][BLOCK_BITS-1:0]       out_data;
  logic [3:0]                       message_go;
  logic                             message_take;
  logic [3:0]                       message_load;
  logic [1:0]                       taken_slice;
  logic [PAGE_BITS-1:0]             taken_page;
  logic [ENTRY_BITS-1:0]            taken_entry;
  logic [5:0]                       taken_line;
  logic [BLOCK_BITS-1:0]            taken_data;
  logic                             fill_port_ready;
  logic [3:0]                       fill_valid;
  logic [3:0]                       fill_ready;
  logic [ENTRY_BITS-1:0]            fill_entry;
  logic [BLOCK_BITS-1:0]            fill_data;
  logic [3:0]                       release_valid;
  logic [ENTRY_BITS-1:0]            release_entry;

  // statistics, BIST and crossing bus
  logic [3:0][5:0]                  stat_event;
  logic                             stat_clear;
  logic [7:0][31:0]                 stat_count;
  logic                             ahb_bist_start;
  logic                             tap_bist_start;
  logic [3:0]                       slice_bist_start;
  logic [3:0]                       slice_bist_done;
  logic [3:0][8:0]                  slice_bist_fail;
  logic                             park_bist_start;
  logic                             park_bist_done;
  logic [1:0]                       park_bist_fail;
  logic [1:0]                       park_march_done;
  logic [1:0]                       park_test_active;
  logic [1:0]                       park_test_read;
  logic [1:0]                       park_test_write;
  logic [1:0][6:0]                  park_test_address;
  logic [1:0][63:0]                 park_test_wdata;
  logic [1:0][63:0]                 park_test_rdata;
  logic                             bist_running;
  logic                             bist_done;
  logic                             bist_pass;
  logic                             bist_rejected;
  logic [37:0]                      bist_fail;
  logic [31:0]                      bist_cycles;
  logic                             xbus_middle_valid;
  logic [BLOCK_BITS-1:0]            xbus_middle_data;

  // TAP and test mode
  ctrc_tap u_tap (
    .tck                (tap_tck),
    .trst_n             (tap_trst_n),
    .tms                (tap_tms),
    .tdi                (tap_tdi),
    .tdo                (tap_tdo),
    .test_mode          (test_mode),
    .bist_start_request (tap_bist_start),
    .bist_fail          (bist_fail),
    .bist_done          (bist_done),
    .bist_running       (bist_running),
    .bist_rejected      (bist_rejected)
  );

  // core reset
  ctrc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // Gate each ready with its own copy of the core reset, cleared at once by the reset pin and set
  // by the first edge that finds the synchronised reset released. This keeps the reset tree off
  // the ready outputs. The copies are left out of scan, like the synchronisers.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_reset_q <= 3'b000;
    end else begin
      port_reset_q <= {3{core_rst_sync_n}};
    end
  end

  assign req0_ready = request_ready[0] & port_reset_q[0];
  assign req1_ready = request_ready[1] & port_reset_q[1];
  assign mem_fill_ready = fill_port_ready & port_reset_q[2];

  // AHB clock and reset
  ctrc_clock_mux u_ahb_clock_mux (
    .clk_func  (ahb_hclk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ahb_clk)
  );

  ctrc_reset_sync u_ahb_reset_sync (
    .clk        (ahb_clk),
    .rst_n      (ahb_hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (ahb_rst_sync_n)
  );

  // request steering
  ctrc_steer u_steer (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .ports_blocked      (ports_blocked),
    .req_valid          ({req1_valid, req0_valid}),
    .req_data           ({req1_data, req0_data}),
    .req_ready          (request_ready),
    .blocked_valid      (blocked_valid),
    .blocked_page       (blocked_page),
    .blocked_grew       (blocked_grew),
    .park_not_empty     (park_not_empty),
    .park_room_next     (park_room_next),
    .park_push          (park_push),
    .park_push_data     (park_push_data),
    .park_push_possible (park_push_possible),
    .park_head_valid    (park_head_valid),
    .park_head_clear    (park_head_clear),
    .park_head_data     (park_head_data),
    .park_pop           (park_pop),
    .first_valid        (first_valid),
    .first_cancel       (first_cancel),
    .first_data         (first_data),
    .second_valid       (second_valid),
    .second_cancel      (second_cancel),
    .second_data        (second_data),
    .queue_count        (queue_count),
    .queue_pop          (queue_pop),
    .request_event      (request_event),
    .parked_event       (parked_event),
    .request_accepted   (request_accepted)
  );

  // slice input queues
  for (genvar s = 0; s < 4; s++) begin : g_in_queue
    ctrc_in_queue u_in_queue (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .first_valid   (first_valid[s]),
      .first_cancel  (first_cancel),
      .first_data    (first_data),
      .second_valid  (second_valid[s]),
      .second_cancel (second_cancel),
      .second_data   (second_data),
      .head_valid    (in_valid[s]),
      .head_data     ({in_port[s], in_data[s]}),
      .head_ready    (in_ready[s]),
      .pop           (queue_pop[s]),
      .count         (queue_count[s])
    );
  end

  // park queues, one per request port
  ctrc_park_queue u_park_queue0 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .push               (park_push[0]),
    .push_data          (park_push_data[0]),
    .push_possible      (park_push_possible[0]),
    .room_next          (park_room_next[0]),
    .not_empty          (park_not_empty[0]),
    .head_valid         (park_head_valid[0]),
    .head_clear         (park_head_clear[0]),
    .head_data          (park_head_data[0]),
    .pop                (park_pop[0]),
    .blocked_valid      (blocked_valid),
    .blocked_page       (blocked_page),
    .test_active        (park_test_active[0]),
    .test_read          (park_test_read[0]),
    .test_write         (park_test_write[0]),
    .test_address       (park_test_address[0]),
    .test_wdata         (park_test_wdata[0]),
    .test_rdata         (park_test_rdata[0])
  );

  ctrc_park_queue u_park_queue1 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .push               (park_push[1]),
    .push_data          (park_push_data[1]),
    .push_possible      (park_push_possible[1]),
    .room_next          (park_room_next[1]),
    .not_empty          (park_not_empty[1]),
    .head_valid         (park_head_valid[1]),
    .head_clear         (park_head_clear[1]),
    .head_data          (park_head_data[1]),
    .pop                (park_pop[1]),
    .blocked_valid      (blocked_valid),
    .blocked_page       (blocked_page),
    .test_active        (park_test_active[1]),
    .test_read          (park_test_read[1]),
    .test_write         (park_test_write[1]),
    .test_address       (park_test_address[1]),
    .test_wdata         (park_test_wdata[1]),
    .test_rdata         (park_test_rdata[1])
  );

  // March C- on both park queues in parallel
  for (genvar q = 0; q < 2; q++) begin : g_park_march
    ctrc_march #(
      .ADDRESS_BITS (7),
      .DATA_BITS    (64)
    ) u_march (
      .clk          (core_clk),
      .reset        (~core_rst_sync_n),
      .start        (park_bist_start),
      .busy         (),
      .done         (park_march_done[q]),
      .fail         (park_bist_fail[q]),
      .test_active  (park_test_active[q]),
      .test_read    (park_test_read[q]),
      .test_write   (park_test_write[q]),
      .test_address (park_test_address[q]),
      .test_wdata   (park_test_wdata[q]),
      .test_rdata   (park_test_rdata[q])
    );
  end

  assign park_bist_done = &park_march_done;

  // slices
  ctrc_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .slice_id      (2'd0),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_port       (in_port[0]),
    .in_data       (in_data[0]),
    .rsp_valid     (slice_rsp_valid[0]),
    .rsp_port      (slice_rsp_port[0]),
    .rsp_tag       (slice_rsp_tag[0]),
    .rsp_major     (slice_rsp_major[0]),
    .rsp_minor     (slice_rsp_minor[0]),
    .rsp_credit    (slice_credit[0]),
    .out_valid     (out_valid[0]),
    .out_ready     (out_ready[0]),
    .out_kind      (out_kind[0]),
    .out_page      (out_page[0]),
    .out_entry     (out_entry[0]),
    .out_line      (out_line[0]),
    .out_data      (out_data[0]),
    .fill_valid    (fill_valid[0]),
    .fill_ready    (fill_ready[0]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .reenc_release (release_valid[0]),
    .reenc_entry   (release_entry),
    .stat_event    (stat_event[0]),
    .bist_start    (slice_bist_start[0]),
    .bist_busy     (),
    .bist_done     (slice_bist_done[0]),
    .bist_fail     (slice_bist_fail[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  ctrc_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .slice_id      (2'd1),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_port       (in_port[1]),
    .in_data       (in_data[1]),
    .rsp_valid     (slice_rsp_valid[1]),
    .rsp_port      (slice_rsp_port[1]),
    .rsp_tag       (slice_rsp_tag[1]),
    .rsp_major     (slice_rsp_major[1]),
    .rsp_minor     (slice_rsp_minor[1]),
    .rsp_credit    (slice_credit[1]),
    .out_valid     (out_valid[1]),
    .out_ready     (out_ready[1]),
    .out_kind      (out_kind[1]),
    .out_page      (out_page[1]),
    .out_entry     (out_entry[1]),
    .out_line      (out_line[1]),
    .out_data      (out_data[1]),
    .fill_valid    (fill_valid[1]),
    .fill_ready    (fill_ready[1]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .reenc_release (release_valid[1]),
    .reenc_entry   (release_entry),
    .stat_event    (stat_event[1]),
    .bist_start    (slice_bist_start[1]),
    .bist_busy     (),
    .bist_done     (slice_bist_done[1]),
    .bist_fail     (slice_bist_fail[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  ctrc_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .slice_id      (2'd2),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_port       (in_port[2]),
    .in_data       (in_data[2]),
    .rsp_valid     (slice_rsp_valid[2]),
    .rsp_port      (slice_rsp_port[2]),
    .rsp_tag       (slice_rsp_tag[2]),
    .rsp_major     (slice_rsp_major[2]),
    .rsp_minor     (slice_rsp_minor[2]),
    .rsp_credit    (slice_credit[2]),
    .out_valid     (out_valid[2]),
    .out_ready     (out_ready[2]),
    .out_kind      (out_kind[2]),
    .out_page      (out_page[2]),
    .out_entry     (out_entry[2]),
    .out_line      (out_line[2]),
    .out_data      (out_data[2]),
    .fill_valid    (fill_valid[2]),
    .fill_ready    (fill_ready[2]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .reenc_release (release_valid[2]),
    .reenc_entry   (release_entry),
    .stat_event    (stat_event[2]),
    .bist_start    (slice_bist_start[2]),
    .bist_busy     (),
    .bist_done     (slice_bist_done[2]),
    .bist_fail     (slice_bist_fail[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  ctrc_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .slice_id      (2'd3),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_port       (in_port[3]),
    .in_data       (in_data[3]),
    .rsp_valid     (slice_rsp_valid[3]),
    .rsp_port      (slice_rsp_port[3]),
    .rsp_tag       (slice_rsp_tag[3]),
    .rsp_major     (slice_rsp_major[3]),
    .rsp_minor     (slice_rsp_minor[3]),
    .rsp_credit    (slice_credit[3]),
    .out_valid     (out_valid[3]),
    .out_ready     (out_ready[3]),
    .out_kind      (out_kind[3]),
    .out_page      (out_page[3]),
    .out_entry     (out_entry[3]),
    .out_line      (out_line[3]),
    .out_data      (out_data[3]),
    .fill_valid    (fill_valid[3]),
    .fill_ready    (fill_ready[3]),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .reenc_release (release_valid[3]),
    .reenc_entry   (release_entry),
    .stat_event    (stat_event[3]),
    .bist_start    (slice_bist_start[3]),
    .bist_busy     (),
    .bist_done     (slice_bist_done[3]),
    .bist_fail     (slice_bist_fail[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // response merge
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_rsp_payload[s] = {slice_rsp_tag[s], slice_rsp_major[s], slice_rsp_minor[s]};
    end
  end

  ctrc_rsp_merge u_rsp_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .slice_valid   (slice_rsp_valid),
    .slice_port    (slice_rsp_port),
    .slice_payload (slice_rsp_payload),
    .slice_credit  (slice_credit),
    .port_valid    (port_valid),
    .port_payload  (port_payload),
    .queue_count   (rsp_queue_count),
    .queue_pop     (rsp_queue_pop)
  );

  assign rsp0_valid = port_valid[0];
  assign {rsp0_tag, rsp0_major, rsp0_minor} = port_payload[0];
  assign rsp1_valid = port_valid[1];
  assign {rsp1_tag, rsp1_major, rsp1_minor} = port_payload[1];

  // memory path
  ctrc_mem_path u_mem_path (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .ports_blocked  (ports_blocked),
    .out_valid      (out_valid),
    .out_kind       (out_kind),
    .out_page       (out_page),
    .out_entry      (out_entry),
    .out_line       (out_line),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .message_go     (message_go),
    .message_take   (message_take),
    .message_load   (message_load),
    .taken_slice    (taken_slice),
    .taken_page     (taken_page),
    .taken_entry    (taken_entry),
    .taken_line     (taken_line),
    .taken_data     (taken_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_page   (mem_req_page),
    .mem_req_id     (mem_req_id),
    .mem_req_data   (mem_req_data),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (fill_port_ready),
    .mem_fill_id    (mem_fill_id),
    .mem_fill_data  (mem_fill_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data)
  );

  // re-encryption sequencer
  ctrc_reenc_seq u_reenc_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .out_valid     (out_valid),
    .out_kind      (out_kind),
    .out_page      (out_page),
    .message_go    (message_go),
    .message_take  (message_take),
    .message_load  (message_load),
    .taken_slice   (taken_slice),
    .taken_page    (taken_page),
    .taken_entry   (taken_entry),
    .taken_line    (taken_line),
    .taken_data    (taken_data),
    .queue_count   (rsp_queue_count),
    .queue_pop     (rsp_queue_pop),
    .reenc_valid   (reenc_valid),
    .reenc_ready   (reenc_ready),
    .reenc_page    (reenc_page),
    .reenc_line    (reenc_line),
    .reenc_block   (reenc_block),
    .reenc_done    (reenc_done),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .blocked_valid (blocked_valid),
    .blocked_page  (blocked_page),
    .blocked_grew  (blocked_grew)
  );

  // crossing bus
  ctrc_xbus_stage u_xbus_stage1 (
    .clk       (core_clk),
    .in_valid  (xbus_in_valid),
    .in_data   (xbus_in_data),
    .out_valid (xbus_middle_valid),
    .out_data  (xbus_middle_data)
  );

  ctrc_xbus_stage u_xbus_stage2 (
    .clk       (core_clk),
    .in_valid  (xbus_middle_valid),
    .in_data   (xbus_middle_data),
    .out_valid (xbus_out_valid),
    .out_data  (xbus_out_data)
  );

  // statistics
  ctrc_stats u_stats (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .clear         (stat_clear),
    .slice_event   (stat_event),
    .request_event (request_event),
    .parked_event  (parked_event),
    .count         (stat_count)
  );

  // BIST controller
  ctrc_bist_ctrl u_bist_ctrl (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .ahb_start         (ahb_bist_start),
    .tap_start_request (tap_bist_start),
    .request_accepted  (request_accepted),
    .ports_blocked     (ports_blocked),
    .slice_bist_start  (slice_bist_start),
    .slice_bist_done   (slice_bist_done),
    .slice_bist_fail   (slice_bist_fail),
    .park_bist_start   (park_bist_start),
    .park_bist_done    (park_bist_done),
    .park_bist_fail    (park_bist_fail),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_rejected     (bist_rejected),
    .bist_fail         (bist_fail),
    .bist_cycles       (bist_cycles)
  );

  // AHB slave
  ctrc_ahb_slave u_ahb_slave (
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_sync_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp),
    .test_mode     (test_mode),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .stat_clear    (stat_clear),
    .stat_count    (stat_count),
    .bist_start    (ahb_bist_start),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_rejected (bist_rejected),
    .bist_fail     (bist_fail),
    .bist_cycles   (bist_cycles)
  );

endmodule

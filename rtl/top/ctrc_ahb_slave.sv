// AHB-Lite register slave

module ctrc_ahb_slave (
  input  logic             ahb_clk,
  input  logic             ahb_rst_n,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,
  input  logic             test_mode,
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             stat_clear,
  input  logic [7:0][31:0] stat_count,
  output logic             bist_start,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic             bist_rejected,
  input  logic [37:0]      bist_fail,
  input  logic [31:0]      bist_cycles
);

  // register word indices
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [3:0] BIST_CONTROL = 4'h3;
  localparam logic [3:0] BIST_FAIL0 = 4'h4;
  localparam logic [3:0] BIST_FAIL1 = 4'h5;
  localparam logic [3:0] BIST_CYCLES = 4'h6;
  localparam logic [3:0] UNMAPPED = 4'h7;

  localparam logic [31:0] ID_VALUE = 32'h4354_5243;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [1:0] {
    IDLE,
    CORE_START,
    CORE_WAIT,
    ERROR_END
  } ahb_state_t;

  // ahb_clk domain
  ahb_state_t  state;
  logic        address_phase;
  logic [9:0]  index;
  logic        access_ok;
  logic        local_register;
  logic        core_register;
  logic [31:0] status_value;
  logic [31:0] local_value;
  logic        readyout_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        control_write_q;
  logic [1:0]  clear_hold;
  logic        request_q;
  logic [3:0]  index_hold;
  logic        write_hold;
  logic        start_hold;
  logic        acknowledge_sync;
  logic        refusal_sync;
  logic        core_out_of_reset_sync;
  logic        running_sync;
  logic        done_sync;
  logic        rejected_sync;
  logic        test_mode_sync;

  // core_clk domain
  logic        request_sync;
  logic        acknowledge_q;
  logic        refusal_q;
  logic        access_edge;
  logic [31:0] core_value;
  logic [31:0] core_rdata;
  logic        bist_start_q;
  logic        clear_sync;
  logic        clear_seen;
  logic        stat_clear_q;

  // synchronise core status into the ahb_clk domain
  ctrc_sync2 u_acknowledge_sync (
    .clk (ahb_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  ctrc_sync2 u_refusal_sync (
    .clk (ahb_clk),
    .d   (refusal_q),
    .q   (refusal_sync)
  );

  ctrc_sync2 u_core_state_sync (
    .clk (ahb_clk),
    .d   (core_rst_n),
    .q   (core_out_of_reset_sync)
  );

  ctrc_sync2 u_running_sync (
    .clk (ahb_clk),
    .d   (bist_running),
    .q   (running_sync)
  );

  ctrc_sync2 u_done_sync (
    .clk (ahb_clk),
    .d   (bist_done),
    .q   (done_sync)
  );

  ctrc_sync2 u_rejected_sync (
    .clk (ahb_clk),
    .d   (bist_rejected),
    .q   (rejected_sync)
  );

  ctrc_sync2 u_test_mode_sync (
    .clk (ahb_clk),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  // decode the address phase
  assign address_phase = hsel & htrans[1] & hready;
  assign index = haddr[11:2];
  assign access_ok = hsize == SIZE_WORD && haddr[1:0] == 2'b00;
  assign local_register = index == ID || index == CONTROL || index == STATUS;
  assign core_register = index[9:4] == '0 && index[3:0] >= BIST_CONTROL && index[3:0] != UNMAPPED;

  // Pass is taken only while done is seen, because the done synchroniser qualifies it.
  assign status_value = {
    26'd0,
    test_mode_sync,
    rejected_sync,
    done_sync & bist_pass,
    done_sync,
    running_sync,
    ~core_out_of_reset_sync
  };

  always_comb begin
    case (index)
      ID:      local_value = ID_VALUE;
      STATUS:  local_value = status_value;
      default: local_value = '0;
    endcase
  end

  // respond and run the core handshake
  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      state <= IDLE;
      readyout_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= '0;
      control_write_q <= 1'b0;
      request_q <= 1'b0;
      index_hold <= '0;
      write_hold <= 1'b0;
      start_hold <= 1'b0;
    end else begin
      control_write_q <= 1'b0;
      case (state)
        IDLE: begin
          readyout_q <= 1'b1;
          resp_q <= 1'b0;
          rdata_q <= '0;
          if (address_phase) begin
            if (!access_ok || !(local_register || core_register)) begin
              state <= ERROR_END;
              readyout_q <= 1'b0;
              resp_q <= 1'b1;
            end else if (local_register) begin
              control_write_q <= hwrite && index == CONTROL;
              if (!hwrite) begin
                rdata_q <= local_value;
              end
            end else begin
              state <= CORE_START;
              readyout_q <= 1'b0;
              index_hold <= index[3:0];
              write_hold <= hwrite;
            end
          end
        end
        // Refuse an access while the core domain is seen in reset, before its request is raised.
        // A raised request is decided by the core side alone, which returns the outcome.
        CORE_START: begin
          if (!core_out_of_reset_sync) begin
            state <= ERROR_END;
            resp_q <= 1'b1;
          end else if (!acknowledge_sync && !refusal_sync) begin
            state <= CORE_WAIT;
            request_q <= 1'b1;
            start_hold <= write_hold && index_hold == BIST_CONTROL && hwdata[0];
          end
        end
        CORE_WAIT: begin
          if (acknowledge_sync) begin
            state <= IDLE;
            request_q <= 1'b0;
            readyout_q <= 1'b1;
            if (!write_hold) begin
              rdata_q <= core_rdata;
            end
          end else if (refusal_sync) begin
            state <= ERROR_END;
            request_q <= 1'b0;
            resp_q <= 1'b1;
          end
        end
        ERROR_END: begin
          state <= IDLE;
          readyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Hold the bus while the synchronised reset is asserted, so that no transfer is taken in reset
  assign hreadyout = readyout_q & ahb_rst_n;
  assign hresp = resp_q;
  assign hrdata = rdata_q;

  // Hold a statistics clear request for two ahb_clk cycles, so that core_clk samples it at least
  // once in every mode.
  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      clear_hold <= '0;
    end else if (control_write_q && hwdata[0]) begin
      clear_hold <= 2'b11;
    end else begin
      clear_hold <= {1'b0, clear_hold[1]};
    end
  end

  // take the request into the core_clk domain
  ctrc_sync2 u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  ctrc_sync2 u_clear_sync (
    .clk (core_clk),
    .d   (clear_hold[0]),
    .q   (clear_sync)
  );

  // Answer each request once, with an acknowledge if the access is made and a refusal if the core
  // domain is in reset. Both follow the request through a core reset, because a request still
  // high when the reset ends has been answered already and must not be taken again.
  assign access_edge = request_sync & ~acknowledge_q & ~refusal_q;

  always_ff @(posedge core_clk) begin
    acknowledge_q <= request_sync & (acknowledge_q | (access_edge & core_rst_n));
    refusal_q <= request_sync & (refusal_q | (access_edge & ~core_rst_n));
  end

  // read a core register
  always_comb begin
    case (index_hold)
      BIST_FAIL0:  core_value = bist_fail[31:0];
      BIST_FAIL1:  core_value = {26'd0, bist_fail[37:32]};
      BIST_CYCLES: core_value = bist_cycles;
      4'h8:        core_value = stat_count[0];
      4'h9:        core_value = stat_count[1];
      4'hA:        core_value = stat_count[2];
      4'hB:        core_value = stat_count[3];
      4'hC:        core_value = stat_count[4];
      4'hD:        core_value = stat_count[5];
      4'hE:        core_value = stat_count[6];
      4'hF:        core_value = stat_count[7];
      default:     core_value = '0;
    endcase
  end

  // The held index and start bit are stable from before the request rises until the acknowledge
  // or refusal returns, so the request synchroniser qualifies them. The read data needs no reset
  // because the acknowledge synchroniser qualifies it.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && access_edge) begin
      core_rdata <= core_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= access_edge && start_hold;
    end
  end

  assign bist_start = bist_start_q;

  // clear on the rising edge of the request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
      stat_clear_q <= 1'b0;
    end else begin
      clear_seen <= clear_sync;
      stat_clear_q <= clear_sync & ~clear_seen;
    end
  end

  assign stat_clear = stat_clear_q;

endmodule

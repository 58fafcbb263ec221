// Memory BIST controller

module ctrc_bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ahb_start,
  input  logic            tap_start_request,
  input  logic            request_accepted,
  output logic            ports_blocked,
  output logic [3:0]      slice_bist_start,
  input  logic [3:0]      slice_bist_done,
  input  logic [3:0][8:0] slice_bist_fail,
  output logic            park_bist_start,
  input  logic            park_bist_done,
  input  logic [1:0]      park_bist_fail,
  output logic            bist_running,
  output logic            bist_done,
  output logic            bist_pass,
  output logic            bist_rejected,
  output logic [37:0]     bist_fail,
  output logic [31:0]     bist_cycles
);

  // Wait before the first partition, because a request accepted just before the ports closed is
  // reported up to three edges after the start. Such a request cancels the start.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SLICE_WAIT,
    PARK_WAIT,
    DONE
  } bist_state_t;

  bist_state_t state;
  logic        tap_request_sync;
  logic        tap_request_seen;
  logic        tap_start;
  logic        start;
  logic        start_accepted;
  logic        request_seen;
  logic [1:0]  settle_count;
  logic [1:0]  slice;
  logic [3:0]  slice_start_q;
  logic        park_start_q;
  logic        slice_finished;
  logic        park_finished;
  logic        blocked_q;
  logic        running_q;
  logic        done_q;
  logic        pass_q;
  logic        rejected_q;
  logic [37:0] fail_q;
  logic [31:0] cycles_q;

  // synchronise the TAP request
  ctrc_sync2 u_tap_start_sync (
    .clk (clk),
    .d   (tap_start_request),
    .q   (tap_request_sync)
  );

  // Detect the rising edge with a flop that has no reset. It follows the request through a core
  // reset, so a request still high when the reset ends starts nothing.
  always_ff @(posedge clk) begin
    tap_request_seen <= tap_request_sync;
  end

  assign tap_start = tap_request_sync & ~tap_request_seen;
  assign start = ahb_start | tap_start;

  // Accept a start only in IDLE before any request. The controller leaves IDLE for good once a
  // run starts, and returns to it only with a request seen, so a core reset allows one run.
  assign start_accepted = start & ~request_seen & ~request_accepted & (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else if (request_accepted) begin
      request_seen <= 1'b1;
    end
  end

  // Done is low until the first run after a core reset, and there is one run per reset, so a
  // partition's done is never stale.
  assign slice_finished = slice_bist_done[slice];
  assign park_finished = park_bist_done;

  // sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      slice <= '0;
      slice_start_q <= '0;
      park_start_q <= 1'b0;
      blocked_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= '0;
    end else begin
      slice_start_q <= '0;
      park_start_q <= 1'b0;
      case (state)
        IDLE: begin
          if (start_accepted) begin
            state <= SETTLE;
            settle_count <= '0;
            blocked_q <= 1'b1;
            running_q <= 1'b1;
          end
        end
        SETTLE: begin
          if (request_accepted) begin
            state <= IDLE;
            blocked_q <= 1'b0;
            running_q <= 1'b0;
          end else if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
            state <= SLICE_WAIT;
            slice <= '0;
            slice_start_q <= 4'b0001;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end
        SLICE_WAIT: begin
          if (slice_finished) begin
            // Use constant offsets here. The synthesised form of a variable-offset part-select
            // write is simulated wrongly by Verilator, which corrupts the captured fail bits.
            for (int index = 0; index < 4; index++) begin
              if (slice == 2'(index)) begin
                fail_q[9*index +: 9] <= slice_bist_fail[index];
              end
            end
            if (slice == 2'd3) begin
              state <= PARK_WAIT;
              park_start_q <= 1'b1;
            end else begin
              slice <= slice + 2'd1;
              slice_start_q <= 4'b0001 << (slice + 2'd1);
            end
          end
        end
        PARK_WAIT: begin
          if (park_finished) begin
            state <= DONE;
            fail_q[37:36] <= park_bist_fail;
            running_q <= 1'b0;
            done_q <= 1'b1;
            pass_q <= ~|fail_q[35:0] & ~|park_bist_fail;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Record whether the last start was rejected. A request reported while the start settles
  // rejects it after the fact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejected_q <= 1'b0;
    end else if (state == SETTLE && request_accepted) begin
      rejected_q <= 1'b1;
    end else if (start) begin
      rejected_q <= ~start_accepted;
    end
  end

  // count the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_q <= '0;
    end else if (running_q) begin
      cycles_q <= cycles_q + 32'd1;
    end
  end

  assign ports_blocked = blocked_q;
  assign slice_bist_start = slice_start_q;
  assign park_bist_start = park_start_q;
  assign bist_running = running_q;
  assign bist_done = done_q;
  assign bist_pass = pass_q;
  assign bist_rejected = rejected_q;
  assign bist_fail = fail_q;
  assign bist_cycles = cycles_q;

endmodule

// Slice retry queue

module ctrc_slice_retry
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         out_of_reset,
  // flushed stages, index 0 is stage 1 (youngest) and index 3 is stage 4 (oldest)
  input  logic [3:0]                   store,
  input  request_t                     store_request [4],
  input  logic [3:0]                   restore,
  input  logic [SLOT_INDEX_BITS-1:0]   restore_place [4],
  input  logic                         in_flight,
  input  logic                         pop,
  input  logic                         wait_set,
  input  logic                         wait_clear,
  output logic                         valid,
  output logic                         empty,
  output request_t                     top_request,
  output logic [SLOT_INDEX_BITS-1:0]   top_place
);

  request_t               queue [RETRY_DEPTH];
  logic [RETRY_DEPTH-1:0] held;
  logic                   retry_wait;
  logic                   clear_seen;

  // New requests are stored only into an empty queue with none of its requests in flight, each in the place of its stage, so a place never needs a multiplexer.
  always_ff @(posedge clk) begin
    for (int place = 0; place < RETRY_DEPTH; place++) begin
      if (store[place]) begin
        queue[place] <= store_request[place];
      end
    end
  end

  // Issue from the highest place, which holds the oldest request. A request flushed again after it issued takes its old place back, where its data still is.
  always_comb begin
    top_place = '0;
    for (int place = 0; place < RETRY_DEPTH; place++) begin
      if (held[place]) begin
        top_place = SLOT_INDEX_BITS'(place);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      for (int place = 0; place < RETRY_DEPTH; place++) begin
        if (store[place]) begin
          held[place] <= 1'b1;
        end
        for (int stage = 0; stage < 4; stage++) begin
          if (restore[stage] && (restore_place[stage] == SLOT_INDEX_BITS'(place))) begin
            held[place] <= 1'b1;
          end
        end
        if (pop && (top_place == SLOT_INDEX_BITS'(place))) begin
          held[place] <= 1'b0;
        end
      end
    end
  end

  // Wait for a miss-status entry to free after a failed attempt. The failure is flushed one cycle after it was decided, so an entry freed in that cycle also cancels the wait.
  always_ff @(posedge clk) begin
    if (reset) begin
      retry_wait <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= wait_clear;
      if (wait_clear) begin
        retry_wait <= 1'b0;
      end else if (wait_set && !clear_seen) begin
        retry_wait <= 1'b1;
      end
    end
  end

  assign top_request = queue[top_place];
  assign valid = (held != '0) && !retry_wait;
  assign empty = (held == '0) && !in_flight;

  // check that stores find the queue empty and places are not taken twice
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert (!((store != '0) && ((held != '0) || (restore != '0))));
      assert (!(pop && (held == '0)));
      assert (!(pop && ((store != '0) || (restore != '0))));
    end
  end

endmodule

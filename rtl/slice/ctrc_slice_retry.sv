// Slice retry queue

module ctrc_slice_retry
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  // flushed stages, index 0 is stage 1 (youngest) and index 3 is stage 4 (oldest)
  input  logic [3:0]    push,
  input  request_t      push_request [4],
  input  logic          pop,
  input  logic          wait_set,
  input  logic          wait_clear,
  output logic          valid,
  output logic          empty,
  output request_t      top_request
);

  localparam int COUNT_BITS = $clog2(RETRY_DEPTH + 1);
  localparam int POSITION_BITS = $clog2(RETRY_DEPTH);

  request_t              queue [RETRY_DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic                  retry_wait;
  logic                  clear_seen;

  logic [COUNT_BITS-1:0]    position [4];
  logic [COUNT_BITS-1:0]    pushed;
  logic [POSITION_BITS-1:0] top_position;
  logic [RETRY_DEPTH-1:0]   place_write;
  request_t                 place_data [RETRY_DEPTH];

  // A flush batch is always older than the queue content, so it goes on top, oldest highest.
  always_comb begin
    pushed = '0;
    for (int stage = 0; stage < 4; stage++) begin
      position[stage] = count + pushed;
      pushed = pushed + COUNT_BITS'(push[stage]);
    end
  end

  // Each queue place takes at most one flushed stage, so the write data is a plain AND-OR.
  always_comb begin
    for (int place = 0; place < RETRY_DEPTH; place++) begin
      place_write[place] = 1'b0;
      place_data[place] = '0;
      for (int stage = 0; stage < 4; stage++) begin
        if (push[stage] && (position[stage] == COUNT_BITS'(place))) begin
          place_write[place] = 1'b1;
          place_data[place] = place_data[place] | push_request[stage];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < RETRY_DEPTH; place++) begin
      if (place_write[place]) begin
        queue[place] <= place_data[place];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (pop) begin
      count <= count - 1'b1;
    end else begin
      count <= count + pushed;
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

  assign top_position = POSITION_BITS'(count - 1'b1);
  assign top_request = queue[top_position];
  assign empty = (count == '0);
  assign valid = !empty && !retry_wait;

  // check capacity and exclusive push and pop
  always @(posedge clk) begin
    if (!reset) begin
      assert (({1'b0, count} + {1'b0, pushed}) <= (COUNT_BITS + 1)'(RETRY_DEPTH));
      assert (!(pop && (push != '0)));
      assert (!(pop && empty));
    end
  end

endmodule

// Statistics counters

module ctrc_stats
  import ctrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0][5:0]  slice_event,
  input  logic [1:0]       request_event,
  input  logic [1:0]       parked_event,
  output logic [7:0][31:0] count
);

  // counter order as in the register map
  localparam int REQUESTS = 0;
  localparam int HITS = 1;
  localparam int MISSES = 2;
  localparam int MERGES = 3;
  localparam int RETRIES = 4;
  localparam int EVICTIONS = 5;
  localparam int OVERFLOWS = 6;
  localparam int PARKED = 7;

  logic [3:0][5:0]  slice_event_q;
  logic [1:0]       request_event_q;
  logic [1:0]       parked_event_q;
  logic [5:0][3:0]  event_column;
  logic [7:0][2:0]  increment;
  logic [7:0][31:0] count_q;

  // register the events at the slice boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_event_q <= '0;
      request_event_q <= '0;
      parked_event_q <= '0;
    end else begin
      slice_event_q <= slice_event;
      request_event_q <= request_event;
      parked_event_q <= parked_event;
    end
  end

  // gather each event kind over the four slices
  for (genvar e = 0; e < 6; e++) begin : g_event
    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign event_column[e][s] = slice_event_q[s][e];
    end
  end

  // count the events of this cycle
  function automatic logic [2:0] count_ones(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  always_comb begin
    increment[REQUESTS] = 3'(request_event_q[0]) + 3'(request_event_q[1]);
    increment[HITS] = count_ones(event_column[STAT_HIT]);
    increment[MISSES] = count_ones(event_column[STAT_MISS]);
    increment[MERGES] = count_ones(event_column[STAT_MERGE]);
    increment[RETRIES] = count_ones(event_column[STAT_RETRY]);
    increment[EVICTIONS] = count_ones(event_column[STAT_EVICT]);
    increment[OVERFLOWS] = count_ones(event_column[STAT_OVERFLOW]);
    increment[PARKED] = 3'(parked_event_q[0]) + 3'(parked_event_q[1]);
  end

  // accumulate, wrapping at 32 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        count_q[k] <= count_q[k] + 32'(increment[k]);
      end
    end
  end

  assign count = count_q;

endmodule

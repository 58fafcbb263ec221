// Response merge

module ctrc_rsp_merge
  import ctrc_pkg::*;
#(
  localparam int WIDTH = REQ_TAG_BITS + MAJOR_BITS + MINOR_BITS,
  localparam int COUNT_BITS = $clog2(RSP_QUEUE_DEPTH + 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // slice responses
  input  logic [3:0]                       slice_valid,
  input  logic [3:0]                       slice_port,
  input  logic [3:0][WIDTH-1:0]            slice_payload,
  output logic [3:0][1:0]                  slice_credit,

  // response ports, payload {tag, major, minor}
  output logic [1:0]                       port_valid,
  output logic [1:0][WIDTH-1:0]            port_payload,

  // queue state for the re-encryption hold
  output logic [3:0][1:0][COUNT_BITS-1:0]  queue_count,
  output logic [3:0][1:0]                  queue_pop
);

  logic [1:0][3:0]             arrive;
  logic [1:0][3:0]             head_valid;
  logic [1:0][3:0][WIDTH-1:0]  head_data;
  logic [1:0][3:0]             candidate;
  logic [1:0][3:0]             grant;
  logic [1:0][3:0]             push;
  logic [1:0][3:0]             pop;
  logic [1:0][1:0]             priority_q;
  logic [1:0]                  any_grant;
  logic [1:0][1:0]             granted_slice;
  logic [1:0][3:0][WIDTH-1:0]  offer;
  logic [1:0][WIDTH-1:0]       selected;
  logic [1:0]                  port_valid_q;
  logic [1:0][WIDTH-1:0]       port_payload_q;
  logic [3:0][1:0]             credit_q;

  for (genvar p = 0; p < 2; p++) begin : g_port

    // candidates: queue head, else the slice output itself
    for (genvar s = 0; s < 4; s++) begin : g_slice
      assign arrive[p][s] = slice_valid[s] & (slice_port[s] == 1'(p));
      assign candidate[p][s] = head_valid[p][s] | arrive[p][s];

      // queue unless the response bypasses an empty queue
      assign pop[p][s] = grant[p][s] & head_valid[p][s];
      assign push[p][s] = arrive[p][s] & (head_valid[p][s] | ~grant[p][s]);
      assign queue_pop[s][p] = pop[p][s];

      ctrc_rsp_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (push[p][s]),
        .push_data  (slice_payload[s]),
        .head_valid (head_valid[p][s]),
        .head_data  (head_data[p][s]),
        .pop        (pop[p][s]),
        .count      (queue_count[s][p])
      );
    end

    // round-robin over slices
    always_comb begin
      any_grant[p] = 1'b0;
      granted_slice[p] = priority_q[p];
      for (int offset = 0; offset < 4; offset++) begin
        if (!any_grant[p] && candidate[p][2'(priority_q[p] + 2'(offset))]) begin
          any_grant[p] = 1'b1;
          granted_slice[p] = priority_q[p] + 2'(offset);
        end
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_grant
      assign grant[p][s] = any_grant[p] & (granted_slice[p] == 2'(s));
    end

    // Choose each slice's offer from registers first, so the grant is the last select.
    for (genvar s = 0; s < 4; s++) begin : g_offer
      assign offer[p][s] = head_valid[p][s] ? head_data[p][s] : slice_payload[s];
    end

    always_comb begin
      selected[p] = '0;
      for (int s = 0; s < 4; s++) begin
        selected[p] = selected[p] | ({WIDTH{grant[p][s]}} & offer[p][s]);
      end
    end

    // port register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_q[p] <= 2'd0;
        port_valid_q[p] <= 1'b0;
      end else begin
        if (any_grant[p]) begin
          priority_q[p] <= granted_slice[p] + 2'd1;
        end
        port_valid_q[p] <= any_grant[p];
      end
    end

    // the payload is qualified by the valid bit, so it loads every cycle
    always_ff @(posedge clk) begin
      port_payload_q[p] <= selected[p];
    end
  end

  // return a credit for every response that left a queue or bypassed it
  for (genvar s = 0; s < 4; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[s] <= 2'b00;
      end else begin
        credit_q[s] <= {grant[1][s], grant[0][s]};
      end
    end
  end

  assign port_valid = port_valid_q;
  assign port_payload = port_payload_q;
  assign slice_credit = credit_q;

endmodule

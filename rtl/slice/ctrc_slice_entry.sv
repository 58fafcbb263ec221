// Slice entry arbitration and credits

module ctrc_slice_entry
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         out_of_reset,
  input  logic                         bist_busy,
  // request input
  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic                         in_port,
  input  logic [63:0]                  in_data,
  // replay and retry candidates
  input  logic                         replay_valid,
  input  request_t                     replay_request,
  input  logic [SLOT_INDEX_BITS-1:0]   replay_slot,
  input  logic                         replay_busy,
  output logic                         replay_take,
  input  logic                         retry_valid,
  input  logic                         retry_empty,
  input  request_t                     retry_request,
  input  logic [SLOT_INDEX_BITS-1:0]   retry_place,
  output logic                         retry_take,
  // front control
  input  logic                         front_stop,
  input  logic                         hold,
  // credits
  input  logic [1:0]                   rsp_credit,
  input  logic [2:0]                   return_port0,
  input  logic [2:0]                   return_port1,
  // stage 1 load
  output logic                         candidate_valid,
  output logic [SET_BITS-1:0]          candidate_set,
  output logic                         issue_valid,
  output source_t                      issue_source,
  output request_t                     issue_request,
  output logic [SLOT_INDEX_BITS-1:0]   issue_slot
);

  logic                   ready_q;
  logic                   skid_valid;
  request_t               skid_request;
  logic [CREDIT_BITS-1:0] credit [2];
  logic [CREDIT_BITS-1:0] credit_next [2];

  request_t input_request;
  logic     accept;
  logic     new_allowed;
  logic     pick_replay;
  logic     pick_retry;
  logic     pick_skid;
  logic     pick_input;
  logic     credit_ok;
  logic     skid_valid_next;

  assign input_request.port = in_port;
  assign input_request.write = in_data[63];
  assign input_request.tag = in_data[62:42];
  assign input_request.line = in_data[41:0];
  assign accept = in_valid && in_ready;

  // pick the oldest source in strict priority
  assign new_allowed = retry_empty && !replay_busy;
  assign pick_replay = replay_valid;
  assign pick_retry = !pick_replay && retry_valid && !replay_busy;
  assign pick_skid = !pick_replay && !pick_retry && skid_valid && new_allowed;
  assign pick_input = !pick_replay && !pick_retry && !skid_valid && accept && new_allowed;
  assign candidate_valid = pick_replay || pick_retry || pick_skid || pick_input;

  always_comb begin
    issue_request = input_request;
    issue_source = SOURCE_INPUT;
    issue_slot = '0;
    if (pick_replay) begin
      issue_request = replay_request;
      issue_source = SOURCE_REPLAY;
      issue_slot = replay_slot;
    end else if (pick_retry) begin
      issue_request = retry_request;
      issue_source = SOURCE_RETRY;
      issue_slot = retry_place;
    end else if (pick_skid) begin
      issue_request = skid_request;
    end
  end

  assign candidate_set = issue_request.line[SET_LSB +: SET_BITS];

  // A request from in_data always has a credit, because in_ready needs one on both ports.
  assign credit_ok = (credit[issue_request.port] != '0);
  assign issue_valid = candidate_valid && credit_ok && !front_stop && !hold;
  assign replay_take = issue_valid && pick_replay;
  assign retry_take = issue_valid && pick_retry;

  // hold a request accepted while the front is busy
  assign skid_valid_next = (skid_valid && !(issue_valid && pick_skid)) || (accept && !(issue_valid && pick_input));

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !(issue_valid && pick_input)) begin
      skid_request <= input_request;
    end
  end

  // count free response slots per port
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      credit_next[port] = credit[port] + CREDIT_BITS'(rsp_credit[port]);
      if (issue_valid && (issue_request.port == port[0])) begin
        credit_next[port] = credit_next[port] - 1'b1;
      end
    end
    credit_next[0] = credit_next[0] + CREDIT_BITS'(return_port0);
    credit_next[1] = credit_next[1] + CREDIT_BITS'(return_port1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit[0] <= CREDIT_BITS'(RSP_QUEUE_DEPTH);
      credit[1] <= CREDIT_BITS'(RSP_QUEUE_DEPTH);
      ready_q <= 1'b0;
    end else begin
      credit[0] <= credit_next[0];
      credit[1] <= credit_next[1];
      ready_q <= !bist_busy && !skid_valid_next && (credit_next[0] != '0) && (credit_next[1] != '0);
    end
  end

  // drop ready from the edge after rst_n falls
  assign in_ready = ready_q && !reset;

  // check credit bounds
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert (credit_next[0] <= CREDIT_BITS'(RSP_QUEUE_DEPTH));
      assert (credit_next[1] <= CREDIT_BITS'(RSP_QUEUE_DEPTH));
    end
  end

endmodule

// Memory path

module ctrc_mem_path
  import ctrc_pkg::*;
#(
  localparam int GROUPS = 4,
  localparam int GROUP_BITS = BLOCK_BITS / GROUPS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ports_blocked,

  // slice outbound channels
  input  logic [3:0]                        out_valid,
  input  logic [3:0][1:0]                   out_kind,
  input  logic [3:0][PAGE_BITS-1:0]         out_page,
  input  logic [3:0][ENTRY_BITS-1:0]        out_entry,
  input  logic [3:0][5:0]                   out_line,
  input  logic [3:0][BLOCK_BITS-1:0]        out_data,
  output logic [3:0]                        out_ready,

  // re-encryption messages that may move to the command register
  input  logic [3:0]                        message_go,
  output logic                              message_take,
  output logic [GROUPS-1:0]                 message_load,
  output logic [1:0]                        taken_slice,
  output logic [PAGE_BITS-1:0]              taken_page,
  output logic [ENTRY_BITS-1:0]             taken_entry,
  output logic [5:0]                        taken_line,
  output logic [BLOCK_BITS-1:0]             taken_data,

  // memory request port
  output logic                              mem_req_valid,
  input  logic                              mem_req_ready,
  output logic                              mem_req_write,
  output logic [PAGE_BITS-1:0]              mem_req_page,
  output logic [6:0]                        mem_req_id,
  output logic [BLOCK_BITS-1:0]             mem_req_data,

  // memory fill port
  input  logic                              mem_fill_valid,
  output logic                              mem_fill_ready,
  input  logic [6:0]                        mem_fill_id,
  input  logic [BLOCK_BITS-1:0]             mem_fill_data,

  // fill data to the slices
  output logic [3:0]                        fill_valid,
  input  logic [3:0]                        fill_ready,
  output logic [ENTRY_BITS-1:0]             fill_entry,
  output logic [BLOCK_BITS-1:0]             fill_data
);

  logic [3:0]              offered_q;
  logic [3:0][1:0]         offered_kind;
  logic [3:0]              request;
  logic [3:0]              candidate;
  logic [1:0]              priority_q;
  logic                    hold;
  logic                    load_request;
  logic                    any_grant;
  logic [1:0]              granted_slice;
  logic                    granted_message;
  logic [3:0]              grant;
  logic [3:0]              grant_q;
  logic [1:0]              grant_slice_q;
  logic                    grant_request_q;
  logic                    grant_message_q;
  logic [GROUPS-1:0][3:0]  group_grant_q;
  logic [GROUPS-1:0]       group_request_q;
  logic [GROUPS-1:0]       group_message_q;
  logic [GROUPS-1:0]       group_full_q;
  logic                    head_valid_q;
  logic                    head_write;
  logic [PAGE_BITS-1:0]    head_page;
  logic [6:0]              head_id;
  logic [BLOCK_BITS-1:0]   head_data;
  logic                    fill_accept;
  logic                    fill_taken;
  logic                    fill_held;
  logic                    fill_empty;
  logic                    fill_ready_q;
  logic [3:0]              fill_valid_q;
  logic [ENTRY_BITS-1:0]   fill_entry_q;
  logic [BLOCK_BITS-1:0]   fill_data_q;

  // Register each slice's outbound valid and kind before the round-robin. A slice holds its
  // outbound register until out_ready, so the copy stays true until the grant. The grant and the
  // grant register clear it, so that a slice is not granted again while its load waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q <= 4'b0000;
    end else begin
      offered_q <= out_valid & ~out_ready & ~grant & ~grant_q;
    end
  end

  always_ff @(posedge clk) begin
    offered_kind <= out_kind;
  end

  // A granted fill request or eviction waits in the grant registers until the request register
  // is empty, and no other grant is made meanwhile. The wait is decided from registers alone, so
  // mem_req_ready reaches only the request register's valid and its copies.
  assign hold = grant_request_q & head_valid_q;
  assign load_request = grant_request_q & ~head_valid_q;

  // One round-robin serves every outbound kind, so a single selected bus feeds both the memory
  // request register and the re-encryption command register.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request[s] = offered_kind[s] == OUT_FILL | offered_kind[s] == OUT_EVICT;
      candidate[s] = offered_q[s] & ~hold & (request[s] | ((offered_kind[s] == OUT_REENC) & message_go[s]));
    end
    any_grant = 1'b0;
    granted_slice = priority_q;
    for (int offset = 0; offset < 4; offset++) begin
      if (!any_grant && candidate[2'(priority_q + 2'(offset))]) begin
        any_grant = 1'b1;
        granted_slice = priority_q + 2'(offset);
      end
    end
    for (int s = 0; s < 4; s++) begin
      grant[s] = any_grant & (granted_slice == 2'(s));
    end
  end

  assign granted_message = offered_kind[granted_slice] == OUT_REENC;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 2'd0;
    end else if (any_grant) begin
      priority_q <= granted_slice + 2'd1;
    end
  end

  // Register the grant and load the slice's held outbound register at a later edge, so that
  // out_ready, the 512-bit selects and the load enables all start from flops. A message loads at
  // the next edge, since message_go reserves the command register, and a fill request or
  // eviction at the first edge that finds the request register empty. Each 128-bit group of the
  // block has its own copy of the grant and of the register's valid, which can be placed beside
  // that group's selects and enables. The keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 4'b0000;
      grant_request_q <= 1'b0;
      grant_message_q <= 1'b0;
    end else if (!hold) begin
      grant_q <= grant;
      grant_request_q <= any_grant & ~granted_message;
      grant_message_q <= any_grant & granted_message;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!hold) begin
      grant_slice_q <= granted_slice;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_request_q[g] <= 1'b0;
        group_message_q[g] <= 1'b0;
        group_full_q[g] <= 1'b0;
      end else begin
        if (!(group_request_q[g] && group_full_q[g])) begin
          group_request_q[g] <= any_grant & ~granted_message;
          group_message_q[g] <= any_grant & granted_message;
        end
        if (group_full_q[g]) begin
          group_full_q[g] <= ~mem_req_ready;
        end else begin
          group_full_q[g] <= group_request_q[g];
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!(group_request_q[g] && group_full_q[g])) begin
        group_grant_q[g] <= grant;
      end
    end
  end

  assign out_ready = grant_q & {4{~hold}};
  assign message_take = grant_message_q;
  assign message_load = group_message_q;
  assign taken_slice = grant_slice_q;
  assign taken_page = out_page[grant_slice_q];
  assign taken_entry = out_entry[grant_slice_q];
  assign taken_line = out_line[grant_slice_q];

  // select the granted block, one AND-OR per group
  always_comb begin
    taken_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int s = 0; s < 4; s++) begin
        taken_data[g*GROUP_BITS +: GROUP_BITS] = taken_data[g*GROUP_BITS +: GROUP_BITS] | ({GROUP_BITS{group_grant_q[g][s]}} & out_data[s][g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  // memory request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_valid_q) begin
      head_valid_q <= ~mem_req_ready;
    end else begin
      head_valid_q <= grant_request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      head_write <= offered_kind[grant_slice_q] == OUT_EVICT;
      head_page <= taken_page;
      head_id <= {grant_slice_q, taken_entry};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_request_q[g] && !group_full_q[g]) begin
        head_data[g*GROUP_BITS +: GROUP_BITS] <= taken_data[g*GROUP_BITS +: GROUP_BITS];
      end
    end
  end

  // check that every copy of the grant and of the register's valid agrees
  always @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        assert (group_full_q[g] == head_valid_q && group_request_q[g] == grant_request_q && group_message_q[g] == grant_message_q && group_grant_q[g] == grant_q);
      end
    end
  end

  assign mem_req_valid = head_valid_q;
  assign mem_req_write = head_write;
  assign mem_req_page = head_page;
  assign mem_req_id = head_id;
  assign mem_req_data = head_data;

  // fill handshake, offered to the slice named by the id
  assign fill_accept = mem_fill_valid & fill_ready_q;
  assign fill_taken = |(fill_valid_q & fill_ready);
  assign fill_held = (|fill_valid_q) & ~fill_taken;
  assign fill_empty = ~(|fill_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      fill_valid_q <= 4'b0000;
    end else begin
      fill_ready_q <= ~fill_held & ~fill_accept & ~ports_blocked;
      if (fill_accept) begin
        for (int s = 0; s < 4; s++) begin
          fill_valid_q[s] <= mem_fill_id[6:5] == 2'(s);
        end
      end else if (fill_taken) begin
        fill_valid_q <= 4'b0000;
      end
    end
  end

  // The fill register samples the port at every edge while it holds no fill, so the port pins
  // reach only data inputs. Ready is high only while the register is empty, so an accepted fill
  // is always the one sampled.
  always_ff @(posedge clk) begin
    if (fill_empty) begin
      fill_entry_q <= mem_fill_id[ENTRY_BITS-1:0];
      fill_data_q <= mem_fill_data;
    end
  end

  assign mem_fill_ready = fill_ready_q;
  assign fill_valid = fill_valid_q;
  assign fill_entry = fill_entry_q;
  assign fill_data = fill_data_q;

endmodule

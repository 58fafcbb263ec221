// Re-encryption sequencer

module ctrc_reenc_seq
  import ctrc_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(RSP_QUEUE_DEPTH + 1),
  localparam int TABLE_BITS = $clog2(REENC_TABLE_ENTRIES),
  localparam int BLOCKED = 4 + REENC_TABLE_ENTRIES,
  localparam int GROUPS = 4,
  localparam int GROUP_BITS = BLOCK_BITS / GROUPS
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // slice outbound channels
  input  logic [3:0]                        out_valid,
  input  logic [3:0][1:0]                   out_kind,
  input  logic [3:0][PAGE_BITS-1:0]         out_page,

  // message moving to the command register, granted and loaded by the memory path
  output logic [3:0]                        message_go,
  input  logic                              message_take,
  input  logic [GROUPS-1:0]                 message_load,
  input  logic [1:0]                        taken_slice,
  input  logic [PAGE_BITS-1:0]              taken_page,
  input  logic [ENTRY_BITS-1:0]             taken_entry,
  input  logic [5:0]                        taken_line,
  input  logic [BLOCK_BITS-1:0]             taken_data,

  // response queues of each slice and port
  input  logic [3:0][1:0][COUNT_BITS-1:0]   queue_count,
  input  logic [3:0][1:0]                   queue_pop,

  // re-encryption port
  output logic                              reenc_valid,
  input  logic                              reenc_ready,
  output logic [PAGE_BITS-1:0]              reenc_page,
  output logic [5:0]                        reenc_line,
  output logic [BLOCK_BITS-1:0]             reenc_block,
  input  logic                              reenc_done,

  // release to the owning slice
  output logic [3:0]                        release_valid,
  output logic [ENTRY_BITS-1:0]             release_entry,

  // pages that new requests must not pass
  output logic [BLOCKED-1:0]                blocked_valid,
  output logic [BLOCKED-1:0][PAGE_BITS-1:0] blocked_page,
  output logic                              blocked_grew
);

  logic [3:0]                                     message_valid_q;
  logic [3:0][PAGE_BITS-1:0]                      message_page;
  logic [3:0][1:0][COUNT_BITS-1:0]                pending_q;
  logic [3:0]                                     arrive;
  logic                                           arrived_q;
  logic                                           table_free;
  logic [REENC_TABLE_ENTRIES-1:0]                 table_valid_q;
  logic [REENC_TABLE_ENTRIES-1:0][PAGE_BITS-1:0]  table_page;
  logic [REENC_TABLE_ENTRIES-1:0][1:0]            table_slice;
  logic [REENC_TABLE_ENTRIES-1:0][ENTRY_BITS-1:0] table_entry;
  logic [TABLE_BITS-1:0]                          allocate_pointer;
  logic [TABLE_BITS-1:0]                          release_pointer;
  logic                                           command_valid_q;
  logic [PAGE_BITS-1:0]                           command_page;
  logic [5:0]                                     command_line;
  logic [BLOCK_BITS-1:0]                          command_block;
  logic                                           command_transfer;
  logic [TABLE_BITS:0]                            outstanding_q;
  logic                                           done_accepted;
  logic                                           done_q;
  logic                                           release_q;
  logic [3:0]                                     release_valid_q;
  logic [ENTRY_BITS-1:0]                          release_entry_q;
  logic [TABLE_BITS-1:0]                          release_index_q;

  // The message register takes the page of a message as soon as the slice presents it, while the
  // block stays in the slice until the command register is free. Parking starts at that edge.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      arrive[s] = out_valid[s] & (out_kind[s] == OUT_REENC) & ~message_valid_q[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid_q <= 4'b0000;
      arrived_q <= 1'b0;
    end else begin
      arrived_q <= |arrive;
      for (int s = 0; s < 4; s++) begin
        if (arrive[s]) begin
          message_valid_q[s] <= 1'b1;
        end else if (message_take && taken_slice == 2'(s)) begin
          message_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  // Sample the page at every edge while the register is empty, so the slice outputs reach no
  // enable. A slice holds its outbound register until it is taken, so the page is stable.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!message_valid_q[s]) begin
        message_page[s] <= out_page[s];
      end
    end
  end

  // A message waits until the responses queued ahead of it have been loaded into the response
  // port registers. Those are the oldest entries of the slice's queues, so popping counts them down.
  for (genvar s = 0; s < 4; s++) begin : g_pending
    for (genvar p = 0; p < 2; p++) begin : g_port
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending_q[s][p] <= '0;
        end else if (arrive[s]) begin
          pending_q[s][p] <= queue_count[s][p] - COUNT_BITS'(queue_pop[s][p]);
        end else if (pending_q[s][p] != '0 && queue_pop[s][p]) begin
          pending_q[s][p] <= pending_q[s][p] - 1'b1;
        end
      end
    end
  end

  // Offer a message once its responses are out and the engine has room. The command register
  // is reserved from a message's grant until its load at the next edge (message_take), and the
  // message register, table entry and command all change at that load.
  assign table_free = ~table_valid_q[allocate_pointer];

  for (genvar s = 0; s < 4; s++) begin : g_go
    assign message_go[s] = message_valid_q[s] & (pending_q[s][0] == '0) & (pending_q[s][1] == '0) & ~command_valid_q & ~message_take & table_free;
  end

  // command register, held until the engine takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else if (message_take) begin
      command_valid_q <= 1'b1;
    end else if (reenc_ready) begin
      command_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (message_take) begin
      command_page <= taken_page;
      command_line <= taken_line;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (message_load[g]) begin
        command_block[g*GROUP_BITS +: GROUP_BITS] <= taken_data[g*GROUP_BITS +: GROUP_BITS];
      end
    end
  end

  // check that a load finds the command register empty
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(message_take && command_valid_q));
    end
  end

  assign reenc_valid = command_valid_q;
  assign reenc_page = command_page;
  assign reenc_line = command_line;
  assign reenc_block = command_block;

  // re-encryption table in command order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid_q <= '0;
      allocate_pointer <= '0;
    end else begin
      for (int i = 0; i < REENC_TABLE_ENTRIES; i++) begin
        if (message_take && allocate_pointer == TABLE_BITS'(i)) begin
          table_valid_q[i] <= 1'b1;
        end else if (release_q && release_index_q == TABLE_BITS'(i)) begin
          table_valid_q[i] <= 1'b0;
        end
      end
      if (message_take) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REENC_TABLE_ENTRIES; i++) begin
      if (message_take && allocate_pointer == TABLE_BITS'(i)) begin
        table_page[i] <= taken_page;
        table_slice[i] <= taken_slice;
        table_entry[i] <= taken_entry;
      end
    end
  end

  // Count the commands that the engine holds, each from the edge after its transfer. A pulse is
  // taken only while the count before its edge is not zero, so a pulse with no command outstanding
  // is ignored and every pulse taken completes the oldest table entry.
  assign command_transfer = command_valid_q & reenc_ready;
  assign done_accepted = reenc_done & (outstanding_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else if (command_transfer && !done_accepted) begin
      outstanding_q <= outstanding_q + 1'b1;
    end else if (done_accepted && !command_transfer) begin
      outstanding_q <= outstanding_q - 1'b1;
    end
  end

  // Release the slice one cycle before the table entry frees, so the slice has seen the release
  // before any request to the page can pass the park check again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      release_q <= 1'b0;
      release_valid_q <= 4'b0000;
      release_pointer <= '0;
    end else begin
      done_q <= done_accepted;
      release_q <= done_q;
      for (int s = 0; s < 4; s++) begin
        release_valid_q[s] <= done_q & (table_slice[release_pointer] == 2'(s));
      end
      if (done_q) begin
        release_pointer <= release_pointer + 1'b1;
      end
    end
  end

  // check that a taken pulse finds its table entry
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(done_q && !table_valid_q[release_pointer]));
    end
  end

  always_ff @(posedge clk) begin
    if (done_q) begin
      release_entry_q <= table_entry[release_pointer];
      release_index_q <= release_pointer;
    end
  end

  assign release_valid = release_valid_q;
  assign release_entry = release_entry_q;

  // pages held in message registers and table entries
  assign blocked_grew = arrived_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      blocked_valid[s] = message_valid_q[s];
      blocked_page[s] = message_page[s];
    end
    for (int i = 0; i < REENC_TABLE_ENTRIES; i++) begin
      blocked_valid[4+i] = table_valid_q[i];
      blocked_page[4+i] = table_page[i];
    end
  end

endmodule

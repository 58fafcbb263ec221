// Slice fill, install and eviction sequence

module ctrc_slice_fill
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     out_of_reset,
  input  logic [1:0]               slice_id,
  // fill data
  input  logic                     fill_valid,
  output logic                     fill_ready,
  input  logic [ENTRY_BITS-1:0]    fill_entry,
  // conditions
  input  logic                     pipeline_empty,
  input  logic                     overflow_busy,
  input  logic                     replay_busy,
  input  logic                     bist_busy,
  input  logic                     free_event,
  input  logic                     buffers_empty,
  input  logic                     out_busy,
  output logic                     busy,
  output logic                     reserve,
  // miss-status table
  output logic [INDEX_BITS-1:0]    install_index,
  input  logic [PAGE_BITS-1:0]     install_page,
  output logic                     install_done,
  // tag array
  output logic [SET_BITS-1:0]      install_set,
  input  logic                     victim_blocked,
  input  logic [1:0]               victim_way,
  input  logic                     victim_dirty,
  input  logic [TAG_BITS-1:0]      victim_tag,
  output logic                     install_read,
  output logic                     install_write,
  output logic [1:0]               install_way,
  output logic [TAG_BITS-1:0]      install_tag,
  // data array
  output logic [7:0]               block_address,
  // eviction
  output logic                     evict_capture,
  output logic [PAGE_BITS-1:0]     evict_page
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_STOP,
    FILL_PREPARE,
    FILL_DECIDE,
    FILL_READ,
    FILL_WRITE
  } fill_state_t;

  fill_state_t fill_state;
  logic        ready_q;
  logic        victim_evict;
  logic        victim_stop;
  logic        install_wait;
  logic [PAGE_BITS-1:2] page;

  assign busy = (fill_state != FILL_IDLE);
  assign fill_ready = ready_q && !reset;
  assign reserve = (fill_state == FILL_READ) || (fill_state == FILL_WRITE);
  assign install_set = page[PAGE_SET_LSB +: SET_BITS];
  assign install_tag = page[PAGE_BITS-1:8];
  assign block_address = {install_set, install_way};
  assign install_read = (fill_state == FILL_READ) && !out_busy;
  assign install_write = (fill_state == FILL_WRITE);
  assign install_done = install_write;
  assign evict_capture = install_write && victim_evict;
  assign evict_page = {victim_tag, install_set, slice_id ^ fold_tag(victim_tag)};

  // stop the pipeline, drain it, evict and install
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
      ready_q <= 1'b0;
      install_wait <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      if (free_event) begin
        install_wait <= 1'b0;
      end
      case (fill_state)
        FILL_IDLE: begin
          if (fill_valid && !overflow_busy && !replay_busy && !bist_busy && !install_wait) begin
            fill_state <= FILL_STOP;
          end
        end
        FILL_STOP: begin
          if (pipeline_empty && !overflow_busy) begin
            fill_state <= FILL_PREPARE;
          end
        end
        FILL_PREPARE: begin
          if (buffers_empty) begin
            fill_state <= FILL_DECIDE;
          end
        end
        FILL_DECIDE: begin
          if (victim_stop) begin
            fill_state <= FILL_IDLE;
            install_wait <= !free_event;
          end else if (victim_evict) begin
            fill_state <= FILL_READ;
          end else begin
            fill_state <= FILL_WRITE;
            ready_q <= 1'b1;
          end
        end
        FILL_READ: begin
          if (!out_busy) begin
            fill_state <= FILL_WRITE;
            ready_q <= 1'b1;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  // register the page and then the victim, since neither is needed in a hurry
  always_ff @(posedge clk) begin
    if (fill_state == FILL_IDLE) begin
      install_index <= INDEX_BITS'(fill_entry);
    end
    if (fill_state == FILL_STOP) begin
      page <= install_page[PAGE_BITS-1:2];
    end
    if (fill_state == FILL_PREPARE) begin
      install_way <= victim_way;
      victim_evict <= victim_dirty;
      victim_stop <= victim_blocked;
    end
  end

  // check the fill handshake
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert (!(busy && !fill_valid));
      assert (!(busy && (INDEX_BITS'(fill_entry) != install_index)));
      assert (!fill_valid || (fill_entry < ENTRY_BITS'(MSHR_ENTRIES)));
      assert (!(fill_state == FILL_STOP) || (install_page[1:0] == (slice_id ^ fold_tag(install_page[PAGE_BITS-1:8]))));
    end
  end

endmodule

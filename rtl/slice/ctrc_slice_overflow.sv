// Slice minor overflow handler

module ctrc_slice_overflow
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     out_of_reset,
  input  logic                     start,
  input  logic [PAGE_BITS-1:0]     start_page,
  input  logic [1:0]               start_way,
  input  logic [5:0]               start_line,
  input  logic [INDEX_BITS-1:0]    start_index,
  input  logic [MAJOR_BITS-1:0]    start_major,
  input  logic                     buffers_empty,
  input  logic                     out_busy,
  output logic                     busy,
  output logic                     reserve,
  // data array
  output logic                     block_read,
  output logic                     block_write,
  output logic [7:0]               block_address,
  output logic [MAJOR_BITS-1:0]    new_major,
  output logic                     answer,
  output logic                     mark_dirty,
  output logic [SET_BITS-1:0]      mark_set,
  output logic [1:0]               mark_way,
  // re-encryption message
  output logic                     message_capture,
  output logic [PAGE_BITS-1:0]     message_page,
  output logic [5:0]               message_line,
  output logic [INDEX_BITS-1:0]    message_index
);

  localparam int CHUNK_BITS = 16;
  localparam int CHUNKS = MAJOR_BITS / CHUNK_BITS;

  typedef enum logic [2:0] {
    OVERFLOW_IDLE,
    OVERFLOW_INCREMENT,
    OVERFLOW_ANSWER,
    OVERFLOW_DRAIN,
    OVERFLOW_READ,
    OVERFLOW_WRITE
  } overflow_state_t;

  overflow_state_t      overflow_state;
  logic [1:0]           way;
  logic [MAJOR_BITS-1:0] major;
  logic                 carry;
  logic [1:0]           step;

  assign busy = (overflow_state != OVERFLOW_IDLE);
  assign reserve = (overflow_state == OVERFLOW_READ) || (overflow_state == OVERFLOW_WRITE);
  assign block_read = (overflow_state == OVERFLOW_READ) && !out_busy;
  assign block_write = (overflow_state == OVERFLOW_WRITE);
  assign block_address = {message_page[PAGE_SET_LSB +: SET_BITS], way};
  assign mark_dirty = block_write;
  assign mark_set = message_page[PAGE_SET_LSB +: SET_BITS];
  assign mark_way = way;
  assign message_capture = block_write;

  assign new_major = major;
  assign answer = (overflow_state == OVERFLOW_ANSWER);

  // The major is incremented 16 bits per cycle while the handler waits anyway, rotating each chunk to the top, so no long carry chain is timed.
  always_ff @(posedge clk) begin
    if (start) begin
      major <= start_major;
      carry <= 1'b1;
      step <= '0;
    end else if (overflow_state == OVERFLOW_INCREMENT) begin
      major <= {major[CHUNK_BITS-1:0] + CHUNK_BITS'(carry), major[MAJOR_BITS-1:CHUNK_BITS]};
      carry <= carry && (&major[CHUNK_BITS-1:0]);
      step <= step + 1'b1;
    end
  end

  // increment, answer the write, drain the buffers, read the old block, write the new one
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_state <= OVERFLOW_IDLE;
    end else begin
      case (overflow_state)
        OVERFLOW_IDLE: begin
          if (start) begin
            overflow_state <= OVERFLOW_INCREMENT;
          end
        end
        OVERFLOW_INCREMENT: begin
          if (step == 2'(CHUNKS - 1)) begin
            overflow_state <= OVERFLOW_ANSWER;
          end
        end
        OVERFLOW_ANSWER: begin
          overflow_state <= OVERFLOW_DRAIN;
        end
        OVERFLOW_DRAIN: begin
          if (buffers_empty) begin
            overflow_state <= OVERFLOW_READ;
          end
        end
        OVERFLOW_READ: begin
          if (!out_busy) begin
            overflow_state <= OVERFLOW_WRITE;
          end
        end
        default: begin
          overflow_state <= OVERFLOW_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      message_page <= start_page;
      message_line <= start_line;
      message_index <= start_index;
      way <= start_way;
    end
  end

  // check that overflows never overlap
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert (!(start && busy));
    end
  end

endmodule

// Slice data array and minor read-modify-write

module ctrc_slice_data
  import ctrc_pkg::*;
  import ctrc_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       out_of_reset,
  // stage 2 read
  input  logic                       read_valid,
  input  logic [7:0]                 read_address,
  input  logic [1:0]                 read_word,
  input  logic [3:0]                 read_minor,
  output logic                       hold,
  // stage 3 update
  input  logic                       s3_valid,
  input  logic                       s3_write,
  input  logic [7:0]                 s3_address,
  input  logic [1:0]                 s3_word,
  // stage 4 result and write-back
  input  logic                       s4_write_back,
  output logic                       s4_overflow,
  output logic [MAJOR_BITS-1:0]      s4_major,
  output logic [MINOR_BITS-1:0]      s4_minor,
  // whole-block access of the install and overflow sequences
  input  logic                       block_read,
  input  logic                       block_write,
  input  logic [7:0]                 block_address,
  input  logic [BLOCK_BITS-1:0]      block_wdata,
  output logic [BLOCK_BITS-1:0]      block_rdata,
  output logic                       buffers_empty,
  // memory BIST
  input  logic                       major_test_active,
  input  logic                       major_test_read,
  input  logic                       major_test_write,
  input  logic [7:0]                 major_test_address,
  input  logic [63:0]                major_test_wdata,
  output logic [63:0]                major_test_rdata,
  input  logic [3:0]                 minor_test_active,
  input  logic [3:0]                 minor_test_read,
  input  logic [3:0]                 minor_test_write,
  input  logic [3:0][7:0]            minor_test_address,
  input  logic [3:0][127:0]          minor_test_wdata,
  output logic [3:0][127:0]          minor_test_rdata
);

  localparam int STORED_BITS = MINORS_PER_WORD * MINOR_BITS;

  // stage 4 word and its place
  logic [MINOR_WORD_BITS-1:0] s4_data;
  logic [7:0]                 s4_address;
  logic [1:0]                 s4_word;

  // write-back buffers
  logic [3:0]                       buffer_valid;
  logic [7:0]                       buffer_address [4];
  logic [MINOR_WORD_BITS-1:0]       buffer_data [4];

  logic [63:0]                      major_rdata;
  logic                             major_enable;
  logic                             major_write;
  logic [7:0]                       major_address;
  logic [3:0][MINOR_WORD_BITS-1:0]  minor_rdata;
  logic [3:0]                       minor_enable;
  logic [3:0]                       minor_write;
  logic [7:0]                       minor_address [4];
  logic [MINOR_WORD_BITS-1:0]       minor_wdata [4];

  logic [3:0] read_hit;
  logic [3:0] write_back;
  logic [3:0] conflict;
  logic [3:0] drain;
  logic [3:0] buffer_valid_next;
  logic [7:0] buffer_address_next [4];
  logic       forward_stage;
  logic       forward_buffer;

  logic [3:0]                 s3_word_select;
  logic [MINORS_PER_WORD-1:0] s3_minor_select;
  logic                       forward_any;
  logic [MINOR_WORD_BITS-1:0] held_word;
  logic [MINOR_WORD_BITS-1:0] macro_word;
  logic [MINOR_BITS-1:0]      held_minor;
  logic [MINOR_BITS-1:0]      macro_minor;
  logic [MINOR_WORD_BITS-1:0] read_word_data;
  logic [MINOR_WORD_BITS-1:0] current_word;
  logic [MINOR_WORD_BITS-1:0] updated_word;
  logic [MINOR_BITS-1:0]      old_minor;
  logic [MINOR_BITS-1:0]      new_minor;

  // find write-backs that meet a full buffer at the macro-read stage
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      write_back[word] = s4_write_back && (s4_word == 2'(word));
    end
  end

  // The conflict is registered from stage 3 and the buffers' next state. It may also flag a write that overflows or is flushed, which only costs a hold.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      conflict[word] <= s3_valid && s3_write && (s3_word == 2'(word)) && buffer_valid_next[word] && (buffer_address_next[word] != s3_address);
    end
  end

  assign hold = read_valid && conflict[read_word];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      read_hit[word] = read_valid && (read_word == 2'(word)) && !hold;
      drain[word] = !block_read && !block_write && !read_hit[word] && buffer_valid[word];
    end
  end

  // drive the minor macros
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      minor_enable[word] = 1'b0;
      minor_write[word] = 1'b0;
      minor_address[word] = read_address;
      minor_wdata[word] = buffer_valid[word] ? buffer_data[word] : s4_data;
      if (block_write) begin
        minor_enable[word] = 1'b1;
        minor_write[word] = 1'b1;
        minor_address[word] = block_address;
        minor_wdata[word] = {{(MINOR_WORD_BITS - STORED_BITS){1'b0}}, block_wdata[MAJOR_BITS + STORED_BITS * word +: STORED_BITS]};
      end else if (block_read) begin
        minor_enable[word] = 1'b1;
        minor_address[word] = block_address;
      end else if (read_hit[word]) begin
        minor_enable[word] = 1'b1;
      end else if (buffer_valid[word]) begin
        minor_enable[word] = 1'b1;
        minor_write[word] = 1'b1;
        minor_address[word] = buffer_address[word];
      end else if (write_back[word]) begin
        minor_enable[word] = 1'b1;
        minor_write[word] = 1'b1;
        minor_address[word] = s4_address;
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_minor
    ctrc_sram_minor u_sram (
      .clk          (clk),
      .test_active  (minor_test_active[word]),
      .test_read    (minor_test_read[word]),
      .test_write   (minor_test_write[word]),
      .test_address (minor_test_address[word]),
      .test_wdata   (minor_test_wdata[word]),
      .enable       (minor_enable[word]),
      .write        (minor_write[word]),
      .address      (minor_address[word]),
      .wdata        (minor_wdata[word]),
      .rdata        (minor_rdata[word])
    );
  end

  assign minor_test_rdata = minor_rdata;

  // drive the major macro
  assign major_enable = block_write || block_read || read_valid;
  assign major_write = block_write;
  assign major_address = (block_write || block_read) ? block_address : read_address;

  ctrc_sram_major u_sram_major (
    .clk          (clk),
    .test_active  (major_test_active),
    .test_read    (major_test_read),
    .test_write   (major_test_write),
    .test_address (major_test_address),
    .test_wdata   (major_test_wdata),
    .enable       (major_enable),
    .write        (major_write),
    .address      (major_address),
    .wdata        (block_wdata[MAJOR_BITS-1:0]),
    .rdata        (major_rdata)
  );

  assign major_test_rdata = major_rdata;

  // Keep one pending word per minor macro. Its data and address load with every write-back, because a write-back that goes straight to the macro always finds the buffer empty.
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      buffer_valid_next[word] = buffer_valid[word];
      buffer_address_next[word] = write_back[word] ? s4_address : buffer_address[word];
      if (drain[word]) begin
        buffer_valid_next[word] = write_back[word];
      end else if (read_hit[word] && write_back[word]) begin
        buffer_valid_next[word] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      buffer_address[word] <= buffer_address_next[word];
      if (write_back[word]) begin
        buffer_data[word] <= s4_data;
      end
    end
  end

  assign buffers_empty = (buffer_valid == '0);

  // register one-hot selects for stage 3, because each drives a whole word
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      s3_word_select[word] <= (read_word == 2'(word));
    end
    for (int minor = 0; minor < MINORS_PER_WORD; minor++) begin
      s3_minor_select[minor] <= (read_minor == 4'(minor));
    end
  end

  // Decide the forward for the next stage 3 a cycle early: stage 4 will hold today's stage 3, and the buffers their next state.
  always_ff @(posedge clk) begin
    forward_stage <= s3_valid && s3_write && (s3_address == read_address) && (s3_word == read_word);
    forward_buffer <= buffer_valid_next[read_word] && (buffer_address_next[read_word] == read_address);
  end

  // take the newest copy of the word: stage 4, then the buffer, then the macro
  assign forward_any = forward_stage || forward_buffer;

  always_comb begin
    held_word = s4_data;
    macro_word = '0;
    for (int word = 0; word < 4; word++) begin
      if (!forward_stage && s3_word_select[word]) begin
        held_word = buffer_data[word];
      end
      if (s3_word_select[word]) begin
        macro_word = macro_word | minor_rdata[word];
      end
    end
  end

  // The minor is picked from each macro before the word is chosen, so the increment does not wait for the wide word multiplexer.
  always_comb begin
    held_minor = '0;
    macro_minor = '0;
    for (int minor = 0; minor < MINORS_PER_WORD; minor++) begin
      if (s3_minor_select[minor]) begin
        held_minor = held_minor | held_word[MINOR_BITS * minor +: MINOR_BITS];
      end
    end
    for (int word = 0; word < 4; word++) begin
      read_word_data = minor_rdata[word];
      for (int minor = 0; minor < MINORS_PER_WORD; minor++) begin
        if (s3_word_select[word] && s3_minor_select[minor]) begin
          macro_minor = macro_minor | read_word_data[MINOR_BITS * minor +: MINOR_BITS];
        end
      end
    end
  end

  // increment the selected minor and put it back into the word
  assign old_minor = forward_any ? held_minor : macro_minor;
  assign new_minor = old_minor + 1'b1;
  assign current_word = forward_any ? held_word : macro_word;

  always_comb begin
    updated_word = current_word;
    for (int minor = 0; minor < MINORS_PER_WORD; minor++) begin
      if (s3_minor_select[minor]) begin
        updated_word[MINOR_BITS * minor +: MINOR_BITS] = new_minor;
      end
    end
  end

  always_ff @(posedge clk) begin
    s4_data <= updated_word;
    s4_address <= s3_address;
    s4_word <= s3_word;
    s4_major <= major_rdata;
    s4_minor <= s3_write ? new_minor : old_minor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_overflow <= 1'b0;
    end else begin
      s4_overflow <= s3_valid && s3_write && (old_minor == {MINOR_BITS{1'b1}});
    end
  end

  assign block_rdata = {minor_rdata[3][STORED_BITS-1:0], minor_rdata[2][STORED_BITS-1:0], minor_rdata[1][STORED_BITS-1:0], minor_rdata[0][STORED_BITS-1:0], major_rdata};

  // check that whole-block access finds the pipeline empty
  always @(posedge clk) begin
    if (out_of_reset) begin
      assert (!((block_read || block_write) && (read_valid || s4_write_back)));
      assert (!(block_read && block_write));
    end
  end

endmodule

// IEEE 1149.1 TAP controller

module ctrc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_start_request,
  input  logic [37:0] bist_fail,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic        bist_rejected
);

  // controller states, standard encoding
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  // instructions
  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] SCAN_MODE = 4'h8;
  localparam logic [3:0] BIST_RUN = 4'h9;
  localparam logic [3:0] BIST_STATUS = 4'hA;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7C_0001;
  localparam int DR_BITS = 41;

  logic               reset_n;
  logic [3:0]         state;
  logic [3:0]         state_next;
  logic [3:0]         ir_shift;
  logic [3:0]         instruction;
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_capture;
  logic [DR_BITS-1:0] dr_shifted;
  logic               length_1;
  logic               length_32;
  logic               done_sync;
  logic               running_sync;
  logic               rejected_sync;
  logic [37:0]        fail_seen;
  logic               tdo_q;
  logic               test_mode_q;
  logic               start_q;

  // release trst_n on tck
  ctrc_reset_sync u_reset_sync (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (1'b0),
    .rst_sync_n (reset_n)
  );

  // bring the BIST status into the tck domain
  ctrc_sync2 u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  ctrc_sync2 u_running_sync (
    .clk (tck),
    .d   (bist_running),
    .q   (running_sync)
  );

  ctrc_sync2 u_rejected_sync (
    .clk (tck),
    .d   (bist_rejected),
    .q   (rejected_sync)
  );

  // next state
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction shift register
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update the instruction and test mode on the falling edge
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      instruction <= IDCODE;
      test_mode_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      test_mode_q <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode_q <= ir_shift == SCAN_MODE;
    end
  end

  assign test_mode = test_mode_q;

  // Capture the fail bits only while done is seen, because they change during a run. The done
  // synchroniser qualifies them, and they hold still until the next core reset.
  assign fail_seen = bist_fail & {38{done_sync}};

  always_comb begin
    case (instruction)
      IDCODE:      dr_capture = DR_BITS'(IDCODE_VALUE);
      BIST_STATUS: dr_capture = {rejected_sync, running_sync, done_sync, fail_seen};
      default:     dr_capture = '0;
    endcase
  end

  // select the register length
  assign length_32 = instruction == IDCODE;
  assign length_1 = instruction != IDCODE && instruction != BIST_STATUS;

  // enter tdi at the top bit of the selected length
  always_comb begin
    dr_shifted = {tdi, dr_shift[DR_BITS-1:1]};
    dr_shifted[31] = length_32 ? tdi : dr_shift[32];
    dr_shifted[0] = length_1 ? tdi : dr_shift[1];
  end

  // data shift register, shared by every instruction
  always_ff @(posedge tck or negedge reset_n) begin
    if (!reset_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // request a BIST start for one tck cycle
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= state == UPDATE_DR && instruction == BIST_RUN && dr_shift[0];
    end
  end

  assign bist_start_request = start_q;

  // Drive tdo on the falling edge. It is low outside the shift states because the block has no
  // output enable at its port.
  always_ff @(negedge tck or negedge reset_n) begin
    if (!reset_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule

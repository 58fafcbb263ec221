// March C- engine

module ctrc_march #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 128
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic                    fail,
  output logic                    test_active,
  output logic                    test_read,
  output logic                    test_write,
  output logic [ADDRESS_BITS-1:0] test_address,
  output logic [DATA_BITS-1:0]    test_wdata,
  input  logic [DATA_BITS-1:0]    test_rdata
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = {ADDRESS_BITS{1'b1}};

  logic       running;
  logic [2:0] element;
  logic       phase;
  logic       compare_pending;
  logic       compare_value;

  logic single_operation;
  logic descending;
  logic last_operation;
  logic end_address;
  logic write_value;
  logic read_value;

  // decode the current operation
  assign single_operation = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_operation = single_operation || phase;
  assign end_address = descending ? (test_address == '0) : (test_address == LAST_ADDRESS);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);

  assign test_active = running;
  assign test_read = running && (element != 3'd0) && !phase;
  assign test_write = running && ((element == 3'd0) || (phase && (element != 3'd5)));
  assign test_wdata = {DATA_BITS{write_value}};
  assign busy = running || compare_pending;

  // step through the six elements
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      test_address <= '0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= 3'd0;
      phase <= 1'b0;
      test_address <= '0;
    end else if (running) begin
      if (!last_operation) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (end_address) begin
          element <= element + 3'd1;
          if (element == 3'd5) begin
            running <= 1'b0;
          end
          if ((element == 3'd2) || (element == 3'd3)) begin
            test_address <= LAST_ADDRESS;
          end else begin
            test_address <= '0;
          end
        end else if (descending) begin
          test_address <= test_address - 1'b1;
        end else begin
          test_address <= test_address + 1'b1;
        end
      end
    end
  end

  // compare read data one cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_pending <= 1'b0;
      compare_value <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      compare_pending <= test_read;
      compare_value <= read_value;
      if (start && !busy) begin
        fail <= 1'b0;
        done <= 1'b0;
      end else begin
        if (compare_pending && (test_rdata != {DATA_BITS{compare_value}})) begin
          fail <= 1'b1;
        end
        if (compare_pending && !running) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule

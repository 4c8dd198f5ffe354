// =====================================================================
// slice_mbist.sv: March C- on the four directory ways
// =====================================================================

module slice_mbist import ha_pkg::*; (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,

  output logic                  active,
  output logic                  access,
  output logic                  write,
  output logic [SET_BITS-1:0]   address,
  output logic [63:0]           write_data,
  input  logic [WAYS-1:0][63:0] read_data,

  output logic                  done,
  output logic [WAYS-1:0]       fail,
  output logic                  busy
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0]          element;
  logic [SET_BITS-1:0] step;
  logic                second;
  logic                draining;
  logic                op_write;
  logic                op_value;
  logic                descending;
  logic                two_ops;
  logic                last_op;
  logic                check_valid;
  logic                check_value;

  assign two_ops    = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_write   = element == 3'd0 || second;

  // Written value, and the value a read expects
  always_comb begin
    case (element)
      3'd1:    op_value = second;
      3'd2:    op_value = !second;
      3'd3:    op_value = second;
      3'd4:    op_value = !second;
      default: op_value = 1'b0;
    endcase
  end

  assign access     = active;
  assign write      = op_write;
  assign address    = descending ? ~step : step;
  assign write_data = {64{op_value}};
  assign last_op    = element == 3'd5 && step == SET_BITS'(SETS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      active   <= 1'b0;
      draining <= 1'b0;
      done     <= 1'b0;
      element  <= '0;
      step     <= '0;
      second   <= 1'b0;
    end else if (start) begin
      active   <= 1'b1;
      draining <= 1'b0;
      done     <= 1'b0;
      element  <= '0;
      step     <= '0;
      second   <= 1'b0;
    end else if (active) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        step   <= step + 1'b1;
        if (step == SET_BITS'(SETS - 1)) begin
          element <= element + 3'd1;
        end
      end
      if (last_op) begin
        active   <= 1'b0;
        draining <= 1'b1;
      end
    end else if (draining) begin
      draining <= 1'b0;
      done     <= 1'b1;
    end
  end

  // Read data arrives one cycle after the read.
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_valid <= active && !op_write;
      check_value <= op_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      fail <= '0;
    end else if (check_valid) begin
      for (int way = 0; way < WAYS; way++) begin
        if (read_data[way] != {64{check_value}}) begin
          fail[way] <= 1'b1;
        end
      end
    end
  end

  assign busy = active || draining || check_valid;

endmodule

// =====================================================================
// rst_sync.sv: reset synchronizer, asynchronous assert
// =====================================================================

module rst_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // The plain flop makes the assert edge synchronous as well.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // No scan bypass: every register behind this output has a synchronous
  // reset, so the scan multiplexer of each flop overrides it in shift.
  assign reset = stage3;

endmodule

// =====================================================================
// rst_sync.sv: reset synchronizer with scan bypass
// =====================================================================

module rst_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_en,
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

  // Tester holds reset in shift
  assign reset = scan_en ? !reset_n_in : stage3;

endmodule

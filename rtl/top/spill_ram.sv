// =====================================================================
// spill_ram.sv: spill SRAM with its BIST access mux
// =====================================================================

module spill_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_enable,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  assign ram_ce    = bist_enable ? bist_ce    : ce;
  assign ram_we    = bist_enable ? bist_we    : we;
  assign ram_addr  = bist_enable ? bist_addr  : addr;
  assign ram_wdata = bist_enable ? bist_wdata : wdata;

  logic [127:0] ram_rdata;

  fakeram_256x128 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // Read data register beside the SRAM. The FIFO heads of the far slices
  // lie up to 280 um away, which the data cannot cross in the cycle that
  // also holds the SRAM's own clock-to-output.
  always_ff @(posedge clk) begin
    rdata <= ram_rdata;
  end

  assign bist_rdata = rdata;

endmodule

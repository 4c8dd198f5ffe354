// =====================================================================
// perm_check.sv: world-ID check against the region table
// =====================================================================

module perm_check
  import ha_pkg::*;
#(
  parameter int REGIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  decode_valid,
  input  logic                  decode_legal,
  input  logic                  decode_write,
  input  request_t              decode_request,
  input  logic [1:0]            decode_slice,

  input  logic [REGIONS-1:0]    region_enable,
  input  logic [27:0]           region_base  [REGIONS],
  input  logic [27:0]           region_limit [REGIONS],
  input  logic [31:0]           region_mask  [REGIONS],

  output logic                  allowed_valid,
  output request_t              allowed_request,
  output logic [1:0]            allowed_slice,

  output logic                  error_valid,
  output logic [AGENT_BITS-1:0] error_agent,
  output logic [TXN_BITS-1:0]   error_txn_id,
  output logic [WORLD_BITS-1:0] error_world,
  output logic [LINE_BITS-1:0]  error_line,

  output logic                  denied
);

  // ------------------------------------------------------------------
  // Cycle 3: region compares
  // ------------------------------------------------------------------
  logic [27:0]        page;
  logic [REGIONS-1:0] region_hit;
  logic               permitted;

  assign page = decode_request.line[LINE_BITS-1:6];

  for (genvar i = 0; i < REGIONS; i++) begin : g_region
    logic contained;
    logic read_granted;
    logic write_granted;

    assign contained     = (page >= region_base[i]) && (page <= region_limit[i]);
    assign read_granted  = region_mask[i][{1'b0, decode_request.world}];
    assign write_granted = region_mask[i][{1'b1, decode_request.world}];
    assign region_hit[i] = region_enable[i] && contained && (decode_write ? write_granted : read_granted);
  end

  assign permitted = decode_legal && (region_hit != '0);

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      allowed_valid <= 1'b0;
      error_valid   <= 1'b0;
      denied        <= 1'b0;
    end else begin
      allowed_valid <= decode_valid && permitted;
      error_valid   <= decode_valid && !permitted;
      denied        <= decode_valid && decode_legal && !permitted;
    end
  end

  always_ff @(posedge clk) begin
    allowed_request <= decode_request;
    allowed_slice   <= decode_slice;
    error_agent     <= decode_request.agent;
    error_txn_id    <= decode_request.txn_id;
    error_world     <= decode_request.world;
    error_line      <= decode_request.line;
  end

endmodule

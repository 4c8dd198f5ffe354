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
  output request_t              allowed_request [SLICES],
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

  // Magnitude compare as a tree of (greater, equal) pairs, five levels
  // for 28 bits. Synthesis chose a ripple chain for the plain operator,
  // which left the check 40 ps short once placed.
  function automatic logic at_least(input logic [27:0] a, input logic [27:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = {4'h0, a & ~b};
    equal   = {4'hF, ~(a ^ b)};
    for (int width = 1; width < 32; width *= 2) begin
      for (int i = 0; i < 32; i += 2 * width) begin
        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
        equal[i]   = equal[i + width] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  logic [27:0]        page;
  logic [REGIONS-1:0] region_hit;
  logic               permitted;

  assign page = decode_request.line[LINE_BITS-1:6];

  for (genvar i = 0; i < REGIONS; i++) begin : g_region
    logic contained;
    logic read_granted;
    logic write_granted;

    assign contained     = at_least(page, region_base[i]) && at_least(region_limit[i], page);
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

  // One copy of the request for each slice's steering, because a single
  // register fanning out to all four cost 400 ps before the first gate.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      allowed_request[s] <= decode_request;
    end
    allowed_slice   <= decode_slice;
    error_agent     <= decode_request.agent;
    error_txn_id    <= decode_request.txn_id;
    error_world     <= decode_request.world;
    error_line      <= decode_request.line;
  end

endmodule

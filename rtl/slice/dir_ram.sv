// =====================================================================
// dir_ram.sv: directory way SRAM with BIST mux and compare
// =====================================================================

module dir_ram import ha_pkg::*; (
  input  logic                  clk,

  // Functional port
  input  logic                  access,
  input  logic                  write,
  input  logic [SET_BITS-1:0]   address,
  input  logic [63:0]           write_data,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  input  logic [AGENT_BITS-1:0] lookup_agent,

  // BIST port
  input  logic                  bist_active,
  input  logic                  bist_access,
  input  logic                  bist_write,
  input  logic [SET_BITS-1:0]   bist_address,
  input  logic [63:0]           bist_data,
  output logic [63:0]           read_data,

  // Way compare in cycle 7
  output logic                  tag_hit,
  output logic                  entry_valid,
  output logic                  parity_bad,
  output logic [1:0]            entry_state,
  output logic                  owner_is_agent,
  output logic                  agent_is_sharer,
  output logic                  other_sharers
);

  logic                  ram_access;
  logic                  ram_write;
  logic [SET_BITS-1:0]   ram_address;
  logic [63:0]           ram_data;
  logic [TAG_BITS-1:0]   compare_tag;
  logic [AGENT_BITS-1:0] compare_agent;
  logic [3:0]            parity;
  logic [31:0]           sharers;
  logic [31:0]           agent_bit;

  // BIST mux
  assign ram_access  = bist_active ? bist_access  : access;
  assign ram_write   = bist_active ? bist_write   : write;
  assign ram_address = bist_active ? bist_address : address;
  assign ram_data    = bist_active ? bist_data    : write_data;

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_data),
    .clk     (clk),
    .ce_in   (ram_access)
  );

  // Compare operands, captured with the read so they sit beside the macro
  always_ff @(posedge clk) begin
    if (access && !write && !bist_active) begin
      compare_tag   <= lookup_tag;
      compare_agent <= lookup_agent;
    end
  end

  // Parity
  for (genvar group = 0; group < 4; group++) begin : g_parity
    assign parity[group] = ^read_data[15*group +: 15];
  end

  assign parity_bad  = parity != read_data[63:60];
  assign entry_state = read_data[27:26];
  assign entry_valid = (entry_state != STATE_INVALID) && !parity_bad;
  assign tag_hit     = entry_valid && (read_data[25:0] == compare_tag);

  // Sharers against the requester
  assign sharers         = read_data[59:28];
  assign agent_bit       = 32'd1 << compare_agent;
  assign owner_is_agent  = sharers[4:0] == compare_agent;
  assign agent_is_sharer = |(sharers & agent_bit);
  assign other_sharers   = |(sharers & ~agent_bit);

endmodule

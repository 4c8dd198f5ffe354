// =====================================================================
// fakeram_256x64.sv: simulation model of the 256x64 SRAM
// =====================================================================

// ---------------------------------------------------------------------
// Planted fault
// ---------------------------------------------------------------------

// A testbench sets these to make one bit of the matching instances read
// as a constant. The pattern holds pieces of the hierarchical name
// separated by '*', which must appear in that order, so the same
// pattern finds an instance in the RTL and in a flattened netlist whose
// names are escaped. An empty pattern plants nothing.
package fakeram_256x64_faults;

  string instance_pattern = "";
  int    stuck_bit        = -1;
  int    stuck_value      = 0;
  int    stuck_address    = -1;    // -1 for every address

  function automatic bit name_matches(input string name, input string pattern);
    int from  = 0;
    int first = 0;
    if (pattern.len() == 0) return 0;
    for (int last = 0; last <= pattern.len(); last++) begin
      if (last == pattern.len() || pattern[last] == "*") begin
        if (last > first) begin
          string piece = pattern.substr(first, last - 1);
          int    found = -1;
          for (int at = from; at + piece.len() <= name.len(); at++) begin
            if (name.substr(at, at + piece.len() - 1) == piece) begin
              found = at;
              break;
            end
          end
          if (found < 0) return 0;
          from = found + piece.len();
        end
        first = last + 1;
      end
    end
    return 1;
  endfunction

  function automatic bit stuck_at(input string name, input int address);
    if (instance_pattern == "" || stuck_bit < 0 || stuck_bit > 63) return 0;
    if (stuck_address >= 0 && address != stuck_address) return 0;
    return name_matches(name, instance_pattern);
  endfunction

endpackage

// ---------------------------------------------------------------------
// SRAM
// ---------------------------------------------------------------------
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Write replaces the word, read data follows the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (fakeram_256x64_faults::instance_pattern != "") begin
          if (fakeram_256x64_faults::stuck_at($sformatf("%m"), int'(addr_in))) begin
            rd_out[fakeram_256x64_faults::stuck_bit] <= fakeram_256x64_faults::stuck_value[0];
          end
        end
      end
    end
  end

endmodule

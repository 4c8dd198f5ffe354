// =====================================================================
// steer_queue.sv: release queue of one slice
// =====================================================================

module steer_queue import ha_pkg::*; #(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     push,
  input  request_t                 push_request,
  input  logic                     pop,
  output logic                     head_valid,
  output request_t                 head_request,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  request_t              entries [DEPTH];
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS:0]   write_pointer;

  assign count        = write_pointer - read_pointer;
  assign head_request = entries[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= push_request;
    end
  end

  // The head flag is registered because it steers the release line match
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      head_valid    <= 1'b0;
    end else begin
      read_pointer  <= read_pointer + (INDEX_BITS + 1)'(pop);
      write_pointer <= write_pointer + (INDEX_BITS + 1)'(push);
      head_valid    <= push || (count > (INDEX_BITS + 1)'(pop));
    end
  end

endmodule

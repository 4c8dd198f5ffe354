// =====================================================================
// steer_queue.sv: eight-entry release queue of one slice
// =====================================================================

module steer_queue import ha_pkg::*; (
  input  logic       clk,
  input  logic       rst,
  input  logic       push,
  input  request_t   push_request,
  input  logic       pop,
  output logic       head_valid,
  output request_t   head_request,
  output logic [3:0] count
);

  request_t   entries [8];
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;

  assign count        = write_pointer - read_pointer;
  assign head_valid   = (count != 4'd0);
  assign head_request = entries[read_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[2:0]] <= push_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 4'd0;
      write_pointer <= 4'd0;
    end else begin
      read_pointer  <= read_pointer + {3'd0, pop};
      write_pointer <= write_pointer + {3'd0, push};
    end
  end

endmodule

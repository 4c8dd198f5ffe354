// =====================================================================
// req_queue.sv: four-entry request input queue
// =====================================================================

module req_queue import ha_pkg::*; (
  input  logic     clk,
  input  logic     reset,

  input  logic     push,
  input  request_t push_request,
  input  logic     push_restart,

  input  logic     pop,
  output logic     head_valid,
  output request_t head_request,
  output logic     head_restart,
  output logic     nonempty
);

  request_t   entry_request [4];
  logic [3:0] entry_restart;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       empty;
  logic       bypass;
  logic       store;
  logic       take;

  assign empty    = count == 3'd0;
  assign nonempty = !empty;

  // Head, with bypass of an empty queue
  assign head_valid   = !empty || push;
  assign head_request = empty ? push_request : entry_request[read_pointer];
  assign head_restart = empty ? push_restart : entry_restart[read_pointer];

  assign bypass = empty && push && pop;
  assign store  = push && !bypass;
  assign take   = pop && !empty;

  always_ff @(posedge clk) begin
    if (store) begin
      entry_request[write_pointer] <= push_request;
      entry_restart[write_pointer] <= push_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (store && !take) begin
        count <= count + 3'd1;
      end else if (take && !store) begin
        count <= count - 3'd1;
      end
    end
  end

endmodule

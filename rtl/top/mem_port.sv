// =====================================================================
// mem_port.sv: memory request arbiter and completion routing
// =====================================================================

module mem_port
  import ha_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic [SLICES-1:0]  mem_req_valid,
  input  mem_request_t       mem_req [SLICES],
  output logic [SLICES-1:0]  mem_req_credit,
  output logic [SLICES-1:0]  cpl_valid,
  output logic [4:0]         cpl_tracker [SLICES],

  output logic               mc_req_valid,
  input  logic               mc_req_ready,
  output logic [95:0]        mc_req_data,
  input  logic               mc_cpl_valid,
  output logic               mc_cpl_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]        mc_cpl_data
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int SLICE_DEPTH = 4;

  // ------------------------------------------------------------------
  // Cycle 10: per-slice queues
  // ------------------------------------------------------------------
  logic [SLICES-1:0] queue_ready;
  logic [SLICES-1:0] queue_pop;
  mem_request_t      queue_head [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    mem_request_t entry [SLICE_DEPTH];
    logic [1:0]   read_pointer;
    logic [1:0]   write_pointer;
    logic [2:0]   count;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer  <= 2'd0;
        write_pointer <= 2'd0;
        count         <= 3'd0;
      end else begin
        if (queue_pop[s]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        if (mem_req_valid[s]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        count <= count + {2'd0, mem_req_valid[s]} - {2'd0, queue_pop[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (mem_req_valid[s]) begin
        entry[write_pointer] <= mem_req[s];
      end
    end

    assign queue_ready[s] = (count != 3'd0);
    assign queue_head[s]  = entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req_credit <= '0;
    end else begin
      mem_req_credit <= queue_pop;
    end
  end

  // ------------------------------------------------------------------
  // Round-robin arbitration
  // ------------------------------------------------------------------
  logic [1:0] last;
  logic [1:0] grant;
  logic       any;
  logic       port_free;
  logic       load;

  always_comb begin
    grant = last;
    any   = 1'b0;
    for (int k = SLICES; k >= 1; k--) begin
      if (queue_ready[2'(last + 2'(k))]) begin
        grant = 2'(last + 2'(k));
        any   = 1'b1;
      end
    end
  end

  assign port_free = !mc_req_valid || mc_req_ready;
  assign load      = any && port_free;

  always_comb begin
    queue_pop = '0;
    queue_pop[grant] = load;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'd0;
    end else if (load) begin
      last <= grant;
    end
  end

  // ------------------------------------------------------------------
  // Cycle 11: port register, held until taken
  // ------------------------------------------------------------------
  mem_request_t chosen;
  mem_request_t port_request;
  logic [1:0]   port_slice;

  assign chosen = queue_head[grant];

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_req_valid <= 1'b0;
    end else if (port_free) begin
      mc_req_valid <= any;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_request <= chosen;
      port_slice   <= grant;
    end
  end

  // Tag bits 11:7 and the upper opcode bit are zero
  assign mc_req_data = {27'd0,
                        port_request.txn_id,
                        port_request.world,
                        port_request.line,
                        5'd0,
                        port_slice,
                        port_request.tracker,
                        port_request.agent,
                        1'b0,
                        port_request.write};

  // ------------------------------------------------------------------
  // Completion routing by tag
  // ------------------------------------------------------------------
  logic       cpl_taken;
  logic [1:0] cpl_slice;

  assign cpl_taken = mc_cpl_valid && mc_cpl_ready;
  assign cpl_slice = mc_cpl_data[6:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_cpl_ready <= 1'b0;
    end else begin
      mc_cpl_ready <= 1'b1;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_completion
    always_ff @(posedge clk) begin
      if (rst) begin
        cpl_valid[s] <= 1'b0;
      end else begin
        cpl_valid[s] <= cpl_taken && (cpl_slice == 2'(s));
      end
    end

    always_ff @(posedge clk) begin
      cpl_tracker[s] <= mc_cpl_data[4:0];
    end
  end

endmodule

// =====================================================================
// mem_port.sv: memory request arbiter and completion routing
// =====================================================================

module mem_port
  import ha_pkg::*;
(
  input  logic               clk,
  input  logic               free_clk,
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
  input  logic [31:0]        mc_cpl_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic               busy
);

  localparam int SLICE_DEPTH = 4;

  // ------------------------------------------------------------------
  // Cycle 10: boundary registers and per-slice queues
  // ------------------------------------------------------------------
  logic [SLICES-1:0] queue_ready;
  logic [SLICES-1:0] queue_pop;
  mem_request_t      queue_head [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic         boundary_valid;
    mem_request_t boundary;
    mem_request_t entry [SLICE_DEPTH];
    logic [1:0]   read_pointer;
    logic [1:0]   write_pointer;
    logic [2:0]   count;
    logic         queue_empty;

    // Boundary registers, on the ungated clock
    always_ff @(posedge free_clk) begin
      if (rst) begin
        boundary_valid <= 1'b0;
      end else begin
        boundary_valid <= mem_req_valid[s];
      end
    end

    always_ff @(posedge free_clk) begin
      if (mem_req_valid[s]) begin
        boundary <= mem_req[s];
      end
    end

    // Every request is written to the queue, also one that the arbiter
    // takes straight from the boundary register. The pop then steps over
    // it, so the write enable waits on nothing but the boundary valid.
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer  <= 2'd0;
        write_pointer <= 2'd0;
        count         <= 3'd0;
      end else begin
        if (queue_pop[s]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        if (boundary_valid) begin
          write_pointer <= write_pointer + 2'd1;
        end
        count <= count + {2'd0, boundary_valid} - {2'd0, queue_pop[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (boundary_valid) begin
        entry[write_pointer] <= boundary;
      end
    end

    // Bypass while the queue is empty
    assign queue_empty    = (count == 3'd0);
    assign queue_ready[s] = boundary_valid || !queue_empty;
    assign queue_head[s]  = queue_empty ? boundary : entry[read_pointer];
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
  logic       port_space;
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

  assign load = any && port_space;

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
  // Cycle 11: port register with a skid register
  // ------------------------------------------------------------------

  // The arbiter loads while the skid register is free, whatever
  // mc_req_ready does in that cycle. Ready then only enables the port
  // register, and what it loads is chosen by the skid valid alone.
  typedef struct packed {
    mem_request_t request;
    logic [1:0]   slice;
  } port_entry_t;

  port_entry_t incoming;
  port_entry_t skid;
  port_entry_t port;
  logic        skid_valid;
  logic        taken;
  logic        port_load;

  assign incoming.request = queue_head[grant];
  assign incoming.slice   = grant;

  assign port_space = !skid_valid;
  assign taken      = mc_req_valid && mc_req_ready;
  assign port_load  = mc_req_valid ? (taken && (skid_valid || load)) : load;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_req_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      mc_req_valid <= load || skid_valid || (mc_req_valid && !mc_req_ready);
      skid_valid   <= skid_valid ? !taken : (load && mc_req_valid && !mc_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      skid <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port <= skid_valid ? skid : incoming;
    end
  end

  // Tag bits 11:7 and the upper opcode bit are zero
  assign mc_req_data = {27'd0,
                        port.request.txn_id,
                        port.request.world,
                        port.request.line,
                        5'd0,
                        port.slice,
                        port.request.tracker,
                        port.request.agent,
                        1'b0,
                        port.request.write};

  // ------------------------------------------------------------------
  // Completion routing by tag
  // ------------------------------------------------------------------

  // Completions go straight to the slices on the ungated clock, so the
  // root gate of the bands never waits for memory.
  logic       cpl_taken;
  logic [1:0] cpl_slice;

  assign cpl_taken = mc_cpl_valid && mc_cpl_ready;
  assign cpl_slice = mc_cpl_data[6:5];

  always_ff @(posedge free_clk) begin
    if (rst) begin
      mc_cpl_ready <= 1'b0;
    end else begin
      mc_cpl_ready <= 1'b1;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_completion
    always_ff @(posedge free_clk) begin
      if (rst) begin
        cpl_valid[s] <= 1'b0;
      end else begin
        cpl_valid[s] <= cpl_taken && (cpl_slice == 2'(s));
      end
    end

    always_ff @(posedge free_clk) begin
      cpl_tracker[s] <= mc_cpl_data[4:0];
    end
  end

  // ------------------------------------------------------------------
  // Work in flight, for the root gate
  // ------------------------------------------------------------------

  // Registered, since it crosses the band to the root gate
  always_ff @(posedge free_clk) begin
    busy <= (queue_ready != '0) || (mem_req_credit != '0) || mc_req_valid || skid_valid;
  end

endmodule

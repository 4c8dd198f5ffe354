// =====================================================================
// mesh_egress.sv: forward and response flits with output credits
// =====================================================================

module mesh_egress
  import ha_pkg::*;
(
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  rst,

  input  logic [AGENT_BITS-1:0] home_node,

  input  logic [SLICES-1:0]     fwd_valid,
  input  forward_t              fwd [SLICES],
  output logic [SLICES-1:0]     fwd_credit,
  input  logic [SLICES-1:0]     rsp_valid,
  input  response_t             rsp [SLICES],
  output logic [SLICES-1:0]     rsp_credit,

  input  logic                  error_valid,
  input  logic [AGENT_BITS-1:0] error_agent,
  input  logic [TXN_BITS-1:0]   error_txn_id,
  input  logic [WORLD_BITS-1:0] error_world,
  input  logic [LINE_BITS-1:0]  error_line,
  output logic                  error_ready,

  output logic                  mesh_fwd_out_valid,
  output logic [FLIT_BITS-1:0]  mesh_fwd_out_flit,
  input  logic                  mesh_fwd_out_credit,
  output logic                  mesh_rsp_out_valid,
  output logic [FLIT_BITS-1:0]  mesh_rsp_out_flit,
  input  logic                  mesh_rsp_out_credit,

  output logic                  busy
);

  localparam int SLICE_DEPTH = 4;
  localparam int ERROR_DEPTH = 8;

  // Err request as queued
  typedef struct packed {
    logic [AGENT_BITS-1:0] agent;
    logic [TXN_BITS-1:0]   txn_id;
    logic [WORLD_BITS-1:0] world;
    logic [LINE_BITS-1:0]  line;
  } error_t;

  // ------------------------------------------------------------------
  // Cycle 10: boundary registers and per-slice queues
  // ------------------------------------------------------------------

  // Every flit is written to its queue, also one that the arbiter takes
  // straight from the boundary register while the queue is empty. The
  // pop then steps over it, so the write enables wait on nothing but
  // the boundary valids.
  logic [SLICES-1:0] fwd_ready;
  logic [SLICES-1:0] fwd_pop;
  forward_t          fwd_head [SLICES];
  logic [SLICES-1:0] rsp_ready;
  logic [SLICES-1:0] rsp_pop;
  response_t         rsp_head [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       fwd_boundary_valid;
    forward_t   fwd_boundary;
    forward_t   fwd_entry [SLICE_DEPTH];
    logic [1:0] fwd_read;
    logic [1:0] fwd_write;
    logic [2:0] fwd_count;
    logic       rsp_boundary_valid;
    response_t  rsp_boundary;
    response_t  rsp_entry [SLICE_DEPTH];
    logic [1:0] rsp_read;
    logic [1:0] rsp_write;
    logic [2:0] rsp_count;

    // Boundary registers, on the ungated clock
    always_ff @(posedge free_clk) begin
      if (rst) begin
        fwd_boundary_valid <= 1'b0;
        rsp_boundary_valid <= 1'b0;
      end else begin
        fwd_boundary_valid <= fwd_valid[s];
        rsp_boundary_valid <= rsp_valid[s];
      end
    end

    always_ff @(posedge free_clk) begin
      if (fwd_valid[s]) begin
        fwd_boundary <= fwd[s];
      end
    end

    always_ff @(posedge free_clk) begin
      if (rsp_valid[s]) begin
        rsp_boundary <= rsp[s];
      end
    end

    // Forward queue
    always_ff @(posedge clk) begin
      if (rst) begin
        fwd_read  <= 2'd0;
        fwd_write <= 2'd0;
        fwd_count <= 3'd0;
      end else begin
        if (fwd_pop[s]) begin
          fwd_read <= fwd_read + 2'd1;
        end
        if (fwd_boundary_valid) begin
          fwd_write <= fwd_write + 2'd1;
        end
        fwd_count <= fwd_count + {2'd0, fwd_boundary_valid} - {2'd0, fwd_pop[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (fwd_boundary_valid) begin
        fwd_entry[fwd_write] <= fwd_boundary;
      end
    end

    assign fwd_ready[s] = fwd_boundary_valid || (fwd_count != 3'd0);
    assign fwd_head[s]  = (fwd_count == 3'd0) ? fwd_boundary : fwd_entry[fwd_read];

    // Response queue
    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_read  <= 2'd0;
        rsp_write <= 2'd0;
        rsp_count <= 3'd0;
      end else begin
        if (rsp_pop[s]) begin
          rsp_read <= rsp_read + 2'd1;
        end
        if (rsp_boundary_valid) begin
          rsp_write <= rsp_write + 2'd1;
        end
        rsp_count <= rsp_count + {2'd0, rsp_boundary_valid} - {2'd0, rsp_pop[s]};
      end
    end

    always_ff @(posedge clk) begin
      if (rsp_boundary_valid) begin
        rsp_entry[rsp_write] <= rsp_boundary;
      end
    end

    assign rsp_ready[s] = rsp_boundary_valid || (rsp_count != 3'd0);
    assign rsp_head[s]  = (rsp_count == 3'd0) ? rsp_boundary : rsp_entry[rsp_read];
  end

  // Credits back to the slices
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_credit <= '0;
      rsp_credit <= '0;
    end else begin
      fwd_credit <= fwd_pop;
      rsp_credit <= rsp_pop;
    end
  end

  // ------------------------------------------------------------------
  // Err queue
  // ------------------------------------------------------------------
  error_t     error_entry [ERROR_DEPTH];
  logic [2:0] error_read;
  logic [2:0] error_write;
  logic [3:0] error_count;
  logic [3:0] error_count_next;
  logic       error_pop;
  error_t     error_head;
  error_t     error_new;

  assign error_new.agent  = error_agent;
  assign error_new.txn_id = error_txn_id;
  assign error_new.world  = error_world;
  assign error_new.line   = error_line;

  assign error_count_next = error_count + {3'd0, error_valid} - {3'd0, error_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_read  <= 3'd0;
      error_write <= 3'd0;
      error_count <= 4'd0;
      error_ready <= 1'b0;
    end else begin
      if (error_pop) begin
        error_read <= error_read + 3'd1;
      end
      if (error_valid) begin
        error_write <= error_write + 3'd1;
      end
      error_count <= error_count_next;
      // Three requests can be past the ingress when this is sampled.
      error_ready <= (error_count_next <= 4'(ERROR_DEPTH - 3));
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_entry[error_write] <= error_new;
    end
  end

  assign error_head = error_entry[error_read];

  // ------------------------------------------------------------------
  // Output credit counters
  // ------------------------------------------------------------------
  logic       fwd_credit_in;
  logic       rsp_credit_in;
  logic [3:0] fwd_tokens;
  logic [3:0] rsp_tokens;
  logic       fwd_send;
  logic       rsp_send;

  // Credit pulses arrive while the root gate is shut, so these registers
  // take the ungated clock.
  always_ff @(posedge free_clk) begin
    if (rst) begin
      fwd_credit_in <= 1'b0;
      rsp_credit_in <= 1'b0;
    end else begin
      fwd_credit_in <= mesh_fwd_out_credit;
      rsp_credit_in <= mesh_rsp_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_tokens <= 4'd0;
    end else if (fwd_credit_in && !fwd_send && fwd_tokens != 4'd15) begin
      fwd_tokens <= fwd_tokens + 4'd1;
    end else if (!fwd_credit_in && fwd_send) begin
      fwd_tokens <= fwd_tokens - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_tokens <= 4'd0;
    end else if (rsp_credit_in && !rsp_send && rsp_tokens != 4'd15) begin
      rsp_tokens <= rsp_tokens + 4'd1;
    end else if (!rsp_credit_in && rsp_send) begin
      rsp_tokens <= rsp_tokens - 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Forward arbitration
  // ------------------------------------------------------------------
  logic [1:0] fwd_last;
  logic [1:0] fwd_grant;
  logic       fwd_any;

  always_comb begin
    fwd_grant = fwd_last;
    fwd_any   = 1'b0;
    for (int k = SLICES; k >= 1; k--) begin
      if (fwd_ready[2'(fwd_last + 2'(k))]) begin
        fwd_grant = 2'(fwd_last + 2'(k));
        fwd_any   = 1'b1;
      end
    end
  end

  assign fwd_send = fwd_any && (fwd_tokens != 4'd0);

  always_comb begin
    fwd_pop = '0;
    fwd_pop[fwd_grant] = fwd_send;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_last <= 2'd0;
    end else if (fwd_send) begin
      fwd_last <= fwd_grant;
    end
  end

  // ------------------------------------------------------------------
  // Response arbitration, the Err queue as a fifth source
  // ------------------------------------------------------------------
  logic [2:0]        rsp_last;
  logic [2:0]        rsp_grant;
  logic              rsp_any;
  logic [SLICES:0]   rsp_source_ready;

  assign rsp_source_ready = {error_count != 4'd0, rsp_ready};

  always_comb begin
    rsp_grant = rsp_last;
    rsp_any   = 1'b0;
    for (int k = SLICES + 1; k >= 1; k--) begin
      if (rsp_source_ready[(int'(rsp_last) + k) % (SLICES + 1)]) begin
        rsp_grant = 3'((int'(rsp_last) + k) % (SLICES + 1));
        rsp_any   = 1'b1;
      end
    end
  end

  assign rsp_send  = rsp_any && (rsp_tokens != 4'd0);
  assign error_pop = rsp_send && (rsp_grant == 3'(SLICES));

  always_comb begin
    rsp_pop = '0;
    if (rsp_grant != 3'(SLICES)) begin
      rsp_pop[rsp_grant[1:0]] = rsp_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_last <= 3'd0;
    end else if (rsp_send) begin
      rsp_last <= rsp_grant;
    end
  end

  // ------------------------------------------------------------------
  // Flit fields
  // ------------------------------------------------------------------
  forward_t              fwd_chosen;
  response_t             rsp_chosen;
  logic                  error_chosen;
  logic [1:0]            rsp_opcode;
  logic [WORLD_BITS-1:0] rsp_world;
  logic [AGENT_BITS-1:0] rsp_target;
  logic [TXN_BITS-1:0]   rsp_txn_id;
  logic [1:0]            rsp_state;
  logic [LINE_BITS-1:0]  rsp_line;
  logic [5:0]            rsp_home_tag;

  assign fwd_chosen   = fwd_head[fwd_grant];
  assign rsp_chosen   = rsp_head[rsp_grant[1:0]];
  assign error_chosen = (rsp_grant == 3'(SLICES));

  // Comp carries no world or address, Err no state or home tag
  assign rsp_opcode   = error_chosen ? MESH_ERR[1:0]    : rsp_chosen.opcode;
  assign rsp_world    = error_chosen ? error_head.world  : '0;
  assign rsp_target   = error_chosen ? error_head.agent  : rsp_chosen.agent;
  assign rsp_txn_id   = error_chosen ? error_head.txn_id : rsp_chosen.txn_id;
  assign rsp_state    = error_chosen ? 2'd0              : rsp_chosen.state;
  assign rsp_line     = error_chosen ? error_head.line   : '0;
  assign rsp_home_tag = error_chosen ? 6'd0              : {rsp_chosen.entry, rsp_grant[1:0]};

  // ------------------------------------------------------------------
  // Cycle 11: output port registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_fwd_out_valid <= 1'b0;
      mesh_rsp_out_valid <= 1'b0;
    end else begin
      mesh_fwd_out_valid <= fwd_send;
      mesh_rsp_out_valid <= rsp_send;
    end
  end

  // Only fields that can be nonzero are held, and only on a send
  logic [1:0]            fwd_port_opcode;
  logic [AGENT_BITS-1:0] fwd_port_source;
  logic [AGENT_BITS-1:0] fwd_port_target;
  logic [LINE_BITS-1:0]  fwd_port_line;
  logic [5:0]            fwd_port_home_tag;
  logic [1:0]            rsp_port_opcode;
  logic [WORLD_BITS-1:0] rsp_port_world;
  logic [AGENT_BITS-1:0] rsp_port_source;
  logic [AGENT_BITS-1:0] rsp_port_target;
  logic [TXN_BITS-1:0]   rsp_port_txn_id;
  logic [1:0]            rsp_port_state;
  logic [LINE_BITS-1:0]  rsp_port_line;
  logic [5:0]            rsp_port_home_tag;

  always_ff @(posedge clk) begin
    if (fwd_send) begin
      fwd_port_opcode   <= fwd_chosen.opcode;
      fwd_port_source   <= home_node;
      fwd_port_target   <= fwd_chosen.target;
      fwd_port_line     <= fwd_chosen.line;
      fwd_port_home_tag <= {fwd_chosen.entry, fwd_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_send) begin
      rsp_port_opcode   <= rsp_opcode;
      rsp_port_world    <= rsp_world;
      rsp_port_source   <= home_node;
      rsp_port_target   <= rsp_target;
      rsp_port_txn_id   <= rsp_txn_id;
      rsp_port_state    <= rsp_state;
      rsp_port_line     <= rsp_line;
      rsp_port_home_tag <= rsp_home_tag;
    end
  end

  // Flit assembly
  always_comb begin
    mesh_fwd_out_flit = '0;
    mesh_fwd_out_flit[FLIT_OPCODE_LSB +: 2]           = fwd_port_opcode;
    mesh_fwd_out_flit[FLIT_SOURCE_LSB +: AGENT_BITS]  = fwd_port_source;
    mesh_fwd_out_flit[FLIT_TARGET_LSB +: AGENT_BITS]  = fwd_port_target;
    mesh_fwd_out_flit[FLIT_ADDR_LSB + 6 +: LINE_BITS] = fwd_port_line;
    mesh_fwd_out_flit[FLIT_TAG_LSB +: 6]              = fwd_port_home_tag;
  end

  always_comb begin
    mesh_rsp_out_flit = '0;
    mesh_rsp_out_flit[FLIT_OPCODE_LSB +: 2]           = rsp_port_opcode;
    mesh_rsp_out_flit[FLIT_WORLD_LSB +: WORLD_BITS]   = rsp_port_world;
    mesh_rsp_out_flit[FLIT_SOURCE_LSB +: AGENT_BITS]  = rsp_port_source;
    mesh_rsp_out_flit[FLIT_TARGET_LSB +: AGENT_BITS]  = rsp_port_target;
    mesh_rsp_out_flit[FLIT_TXN_LSB +: TXN_BITS]       = rsp_port_txn_id;
    mesh_rsp_out_flit[FLIT_STATE_LSB +: 2]            = rsp_port_state;
    mesh_rsp_out_flit[FLIT_ADDR_LSB + 6 +: LINE_BITS] = rsp_port_line;
    mesh_rsp_out_flit[FLIT_TAG_LSB +: 6]              = rsp_port_home_tag;
  end

  // ------------------------------------------------------------------
  // Work in flight, for the root gate
  // ------------------------------------------------------------------
  // Registered, since it crosses the band to the root gate
  always_ff @(posedge free_clk) begin
    busy <= (fwd_ready != '0) || (rsp_ready != '0) || (error_count != 4'd0) || error_valid ||
            (fwd_credit != '0) || (rsp_credit != '0) || fwd_credit_in || rsp_credit_in ||
            mesh_fwd_out_valid || mesh_rsp_out_valid || !error_ready;
  end

endmodule

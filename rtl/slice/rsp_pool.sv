// =====================================================================
// rsp_pool.sv: response entries, Comp and CompAck
// =====================================================================

module rsp_pool import ha_pkg::*; (
  input  logic                        clk,
  input  logic                        reset,

  // Line match in cycle 6
  input  logic [LINE_BITS-1:0]        lookup_line,
  output logic                        match,
  output logic [3:0]                  match_index,
  output logic [WAYS-1:0]             way_tracked,
  output logic [WAYS-1:0][3:0]        way_index,

  // Handover from a request tracker
  output logic [3:0]                  free_index,
  output logic                        free_one,
  output logic                        free_two,
  input  logic                        handover,
  input  logic [LINE_BITS-1:0]        handover_line,
  input  logic [1:0]                  handover_way,
  input  logic                        handover_way_valid,
  input  logic [AGENT_BITS-1:0]       handover_agent,
  input  logic [TXN_BITS-1:0]         handover_txn_id,
  input  logic [1:0]                  handover_state,
  input  logic                        handover_needs_ack,

  // CompAck
  input  logic                        ack_valid,
  input  logic [3:0]                  ack_entry,

  // Retirement
  output logic                        retire,
  output logic [3:0]                  retire_index,

  // Comp flits
  input  logic                        rsp_credit_return,
  output logic                        rsp_valid,
  output response_t                   rsp,

  output logic                        busy
);

  localparam int N = RESPONSE_ENTRIES;

  logic [LINE_BITS-1:0]  line    [N];
  logic [1:0]            way     [N];
  logic [AGENT_BITS-1:0] agent   [N];
  logic [TXN_BITS-1:0]   txn_id  [N];
  logic [1:0]            state   [N];
  logic [N-1:0]          entry_valid;
  logic [N-1:0]          way_valid;
  logic [N-1:0]          needs_ack;
  logic [N-1:0]          comp_sent;
  logic [N-1:0]          retire_pending;

  // ------------------------------------------------------------------
  // Line match
  // ------------------------------------------------------------------

  logic [N-1:0] set_equal;
  logic [N-1:0] line_match;

  always_comb begin
    match       = 1'b0;
    match_index = '0;
    way_tracked = '0;
    way_index   = '0;
    for (int e = 0; e < N; e++) begin
      set_equal[e]  = set_of(line[e]) == set_of(lookup_line);
      line_match[e] = entry_valid[e] && line[e] == lookup_line;
      if (line_match[e]) begin
        match        = 1'b1;
        match_index |= 4'(e);
      end
      for (int w = 0; w < WAYS; w++) begin
        if (entry_valid[e] && way_valid[e] && set_equal[e] && way[e] == 2'(w)) begin
          way_tracked[w] = 1'b1;
          way_index[w]  |= 4'(e);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Free entries, from the next state
  // ------------------------------------------------------------------

  logic [N-1:0] handover_select;
  logic [N-1:0] retire_select;
  logic [N-1:0] valid_next;
  logic [N-1:0] free_next;
  logic         one_next;
  logic         two_next;
  logic [3:0]   first_next;

  assign handover_select = handover ? N'(1) << free_index : '0;
  assign valid_next      = (entry_valid | handover_select) & ~retire_select;
  assign free_next       = ~valid_next;

  always_comb begin
    one_next   = 1'b0;
    two_next   = 1'b0;
    first_next = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (free_next[e]) begin
        first_next = 4'(e);
      end
    end
    for (int e = 0; e < N; e++) begin
      two_next = two_next | (one_next & free_next[e]);
      one_next = one_next | free_next[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_index <= '0;
      free_one   <= 1'b1;
      free_two   <= 1'b1;
    end else begin
      free_index <= first_next;
      free_one   <= one_next;
      free_two   <= two_next;
    end
  end

  // ------------------------------------------------------------------
  // Comp, one per cycle
  // ------------------------------------------------------------------

  logic [2:0]   credits;
  logic [N-1:0] comp_select;
  logic         comp_any;
  logic         comp_send;
  response_t    comp_flit;

  always_comb begin
    comp_select = '0;
    comp_any    = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (entry_valid[e] && !comp_sent[e] && !comp_any) begin
        comp_select[e] = 1'b1;
        comp_any       = 1'b1;
      end
    end
  end

  assign comp_send = comp_any && credits != 3'd0;

  always_comb begin
    comp_flit        = '0;
    comp_flit.opcode = MESH_COMP[1:0];
    for (int e = 0; e < N; e++) begin
      if (comp_select[e]) begin
        comp_flit.state  |= state[e];
        comp_flit.agent  |= agent[e];
        comp_flit.txn_id |= txn_id[e];
        comp_flit.entry  |= 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      credits   <= 3'd4;
    end else begin
      rsp_valid <= comp_send;
      credits   <= credits - 3'(comp_send) + 3'(rsp_credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (comp_send) begin
      rsp <= comp_flit;
    end
  end

  // ------------------------------------------------------------------
  // Retirement, one per cycle
  // ------------------------------------------------------------------

  always_comb begin
    retire_select = '0;
    retire        = 1'b0;
    retire_index  = '0;
    for (int e = 0; e < N; e++) begin
      if (retire_pending[e] && !retire) begin
        retire_select[e] = 1'b1;
        retire           = 1'b1;
        retire_index     = 4'(e);
      end
    end
  end

  // ------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (handover_select[e]) begin
        line[e]      <= handover_line;
        way[e]       <= handover_way;
        agent[e]     <= handover_agent;
        txn_id[e]    <= handover_txn_id;
        state[e]     <= handover_state;
        way_valid[e] <= handover_way_valid;
        needs_ack[e] <= handover_needs_ack;
      end
    end
  end

  // A Comp that takes no CompAck retires once it is sent.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid    <= '0;
      comp_sent      <= '0;
      retire_pending <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (handover_select[e]) begin
          entry_valid[e]    <= 1'b1;
          comp_sent[e]      <= 1'b0;
          retire_pending[e] <= 1'b0;
        end else begin
          if (retire_select[e]) begin
            entry_valid[e]    <= 1'b0;
            retire_pending[e] <= 1'b0;
          end
          if (comp_send && comp_select[e]) begin
            comp_sent[e] <= 1'b1;
            if (!needs_ack[e]) begin
              retire_pending[e] <= 1'b1;
            end
          end
          if (ack_valid && ack_entry == 4'(e) && entry_valid[e] && comp_sent[e]) begin
            retire_pending[e] <= 1'b1;
          end
        end
      end
    end
  end

  assign busy = |entry_valid || rsp_valid;

endmodule

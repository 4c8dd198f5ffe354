// =====================================================================
// fwd_pool.sv: forward entries and snoop response count
// =====================================================================

module fwd_pool import ha_pkg::*; (
  input  logic                       clk,
  input  logic                       reset,

  // New entry from cycle 8
  input  logic                       new_forward,
  input  logic [3:0]                 new_forward_index,
  input  logic [4:0]                 new_forward_tracker,
  input  logic [1:0]                 new_forward_opcode,
  input  logic [LINE_BITS-1:0]       new_forward_line,
  input  logic [AGENTS-1:0]          new_forward_targets,

  // Snoop responses
  input  logic                       snoop_valid,
  input  logic [3:0]                 snoop_entry,
  input  logic                       snoop_dirty,

  // Done, to the tracker
  output logic                       done,
  output logic [4:0]                 done_tracker,
  output logic                       done_dirty,

  // Forward flits
  input  logic                       fwd_credit_return,
  output logic                       fwd_valid,
  output forward_t                   fwd,

  output logic [FORWARD_ENTRIES-1:0] forward_valid,
  output logic                       busy
);

  localparam int N = FORWARD_ENTRIES;

  logic [4:0]            tracker    [N];
  logic [1:0]            opcode     [N];
  logic [LINE_BITS-1:0]  line       [N];
  logic [AGENTS-1:0]     targets    [N];
  logic [5:0]            outstanding[N];
  logic [N-1:0]          dirty;

  // Lowest agent of a target vector
  function automatic logic [AGENT_BITS-1:0] lowest(input logic [AGENTS-1:0] vector);
    logic [AGENT_BITS-1:0] index;
    index = '0;
    for (int i = AGENTS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = AGENT_BITS'(i);
      end
    end
    return index;
  endfunction

  // ------------------------------------------------------------------
  // Flit sending
  // ------------------------------------------------------------------

  logic [2:0]            credits;
  logic                  credit_ok;
  logic                  fast_send;
  logic [N-1:0]          send_select;
  logic                  send_any;
  logic                  send;
  logic [AGENTS-1:0]     send_targets;
  logic [AGENT_BITS-1:0] send_target;
  logic [AGENT_BITS-1:0] fast_target;

  assign credit_ok   = credits != 3'd0;
  assign fast_send   = new_forward && credit_ok;
  assign fast_target = lowest(new_forward_targets);

  // The new entry goes first, then the lowest entry with targets left.
  always_comb begin
    send_select = '0;
    send_any    = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (forward_valid[e] && targets[e] != '0 && !send_any) begin
        send_select[e] = 1'b1;
        send_any       = 1'b1;
      end
    end
  end

  assign send = send_any && credit_ok && !new_forward;

  forward_t send_flit;

  always_comb begin
    send_flit    = '0;
    send_targets = '0;
    for (int e = 0; e < N; e++) begin
      if (send_select[e]) begin
        send_flit.opcode |= opcode[e];
        send_flit.entry  |= 4'(e);
        send_flit.line   |= line[e];
        send_targets     |= targets[e];
      end
    end
    send_target      = lowest(send_targets);
    send_flit.target = send_target;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_valid <= 1'b0;
      credits   <= 3'd4;
    end else begin
      fwd_valid <= fast_send || send;
      credits   <= credits - 3'(fast_send || send) + 3'(fwd_credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (fast_send) begin
      fwd.opcode <= new_forward_opcode;
      fwd.target <= fast_target;
      fwd.entry  <= new_forward_index;
      fwd.line   <= new_forward_line;
    end else if (send) begin
      fwd <= send_flit;
    end
  end

  // ------------------------------------------------------------------
  // Responses and done
  // ------------------------------------------------------------------

  logic [N-1:0] snoop_select;
  logic [N-1:0] last_response;

  assign snoop_select = snoop_valid ? N'(1) << snoop_entry : '0;

  always_comb begin
    done         = 1'b0;
    done_tracker = '0;
    done_dirty   = 1'b0;
    for (int e = 0; e < N; e++) begin
      last_response[e] = snoop_select[e] && forward_valid[e] && targets[e] == '0 && outstanding[e] == 6'd1;
      if (last_response[e]) begin
        done          = 1'b1;
        done_tracker |= tracker[e];
        done_dirty   |= dirty[e] || snoop_dirty;
      end
    end
  end

  // ------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------

  logic [N-1:0] new_select;

  assign new_select = new_forward ? N'(1) << new_forward_index : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (new_select[e]) begin
        tracker[e] <= new_forward_tracker;
        opcode[e]  <= new_forward_opcode;
        line[e]    <= new_forward_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= '0;
      dirty         <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (new_select[e]) begin
          forward_valid[e] <= 1'b1;
          dirty[e]         <= 1'b0;
          targets[e]       <= fast_send ? new_forward_targets & ~(AGENTS'(1) << fast_target) : new_forward_targets;
          outstanding[e]   <= 6'(fast_send);
        end else begin
          if (send && send_select[e]) begin
            targets[e] <= targets[e] & ~(AGENTS'(1) << send_target);
          end
          outstanding[e] <= outstanding[e] + 6'(send && send_select[e]) - 6'(snoop_select[e] && forward_valid[e]);
          if (snoop_select[e]) begin
            dirty[e] <= dirty[e] || snoop_dirty;
          end
          if (last_response[e]) begin
            forward_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  assign busy = |forward_valid || fwd_valid || done;

endmodule

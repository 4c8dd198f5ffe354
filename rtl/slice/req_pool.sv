// =====================================================================
// req_pool.sv: request trackers and memory sequencing
// =====================================================================

module req_pool import ha_pkg::*; #(
  parameter int REQUEST_TRACKERS = 32
) (
  input  logic                              clk,
  input  logic                              reset,

  // Line match in cycle 6
  input  logic [LINE_BITS-1:0]              lookup_line,
  output logic                              match,
  output logic [4:0]                        match_index,
  output logic [WAYS-1:0]                   way_tracked,
  output logic [WAYS-1:0][4:0]              way_index,

  // New tracker from cycle 8
  input  logic                              new_tracker,
  input  logic [4:0]                        new_tracker_index,
  input  request_t                          new_request,
  input  logic                              new_victim_valid,
  input  logic [TAG_BITS-1:0]               new_victim_tag,
  input  logic [1:0]                        new_way,
  input  logic                              new_way_valid,
  input  logic                              new_forward_wait,
  input  logic                              new_owner_forward,
  input  logic                              new_write_pending,
  input  logic [AGENT_BITS-1:0]             new_write_agent,
  input  logic                              new_read_pending,
  input  logic [1:0]                        new_grant_state,

  // Forwards done and memory completions
  input  logic                              forward_done,
  input  logic [4:0]                        forward_done_tracker,
  input  logic                              forward_done_dirty,
  input  logic                              completion_valid,
  input  logic [4:0]                        completion_tracker,

  // Handover to a response entry
  input  logic                              response_one,
  input  logic                              response_two,
  output logic                              handover,
  output logic [4:0]                        handover_index,
  output logic [LINE_BITS-1:0]              handover_line,
  output logic [1:0]                        handover_way,
  output logic                              handover_way_valid,
  output logic [AGENT_BITS-1:0]             handover_agent,
  output logic [TXN_BITS-1:0]               handover_txn_id,
  output logic [1:0]                        handover_state,
  output logic                              handover_needs_ack,

  // Memory requests
  input  logic                              mem_credit_return,
  output logic                              mem_req_valid,
  output mem_request_t                      mem_req,

  output logic [REQUEST_TRACKERS-1:0]       tracker_valid,
  output logic                              busy
);

  localparam int N = REQUEST_TRACKERS;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  logic [LINE_BITS-1:0]  line          [N];
  logic [TAG_BITS-1:0]   victim_tag    [N];
  logic [AGENT_BITS-1:0] agent         [N];
  logic [AGENT_BITS-1:0] write_agent   [N];
  logic [TXN_BITS-1:0]   txn_id        [N];
  logic [WORLD_BITS-1:0] world         [N];
  logic [1:0]            way           [N];
  logic [1:0]            grant_state   [N];
  logic [N-1:0]          victim_valid;
  logic [N-1:0]          release_op;
  logic [N-1:0]          way_valid;
  logic [N-1:0]          forward_wait;
  logic [N-1:0]          write_pending;
  logic [N-1:0]          owner_forward;
  logic [N-1:0]          read_pending;
  logic [N-1:0]          mem_busy;

  // ------------------------------------------------------------------
  // Line match
  // ------------------------------------------------------------------

  logic [N-1:0] set_equal;
  logic [N-1:0] line_equal;
  logic [N-1:0] victim_equal;
  logic [N-1:0] line_match;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      set_equal[e]    = set_of(line[e]) == set_of(lookup_line);
      line_equal[e]   = tag_of(line[e]) == tag_of(lookup_line);
      victim_equal[e] = victim_valid[e] && victim_tag[e] == tag_of(lookup_line);
      line_match[e]   = tracker_valid[e] && set_equal[e] && (line_equal[e] || victim_equal[e]);
    end
  end

  // A line and a way are held by one entry at most, so the index is an OR.
  always_comb begin
    match       = |line_match;
    match_index = '0;
    way_tracked = '0;
    way_index   = '0;
    for (int e = 0; e < N; e++) begin
      if (line_match[e]) begin
        match_index |= 5'(e);
      end
      for (int w = 0; w < WAYS; w++) begin
        if (tracker_valid[e] && way_valid[e] && set_equal[e] && way[e] == 2'(w)) begin
          way_tracked[w] = 1'b1;
          way_index[w]  |= 5'(e);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------

  logic [2:0]   mem_credits;
  logic         mem_credit_ok;
  logic         fast_wanted;
  logic         fast_send;
  logic [N-1:0] issue_ready;
  logic [N-1:0] issue_select;
  logic         issue_any;
  logic         issue_send;
  logic         issue_write;
  logic         issue_victim;

  assign mem_credit_ok = mem_credits != 3'd0;
  assign fast_wanted   = new_tracker && !new_forward_wait && (new_write_pending || new_read_pending);
  assign fast_send     = fast_wanted && mem_credit_ok;

  // Lowest pending tracker first, its write before its read
  always_comb begin
    issue_select = '0;
    issue_any    = 1'b0;
    for (int e = 0; e < N; e++) begin
      issue_ready[e] = tracker_valid[e] && !forward_wait[e] && !mem_busy[e] &&
                       (write_pending[e] || read_pending[e]);
      if (issue_ready[e] && !issue_any) begin
        issue_select[e] = 1'b1;
        issue_any       = 1'b1;
      end
    end
  end

  assign issue_send = issue_any && mem_credit_ok && !fast_wanted;

  mem_request_t        issue_request;
  logic [TAG_BITS-1:0] issue_victim_tag;

  // The victim line shares the set of the tracker's own line.
  always_comb begin
    issue_request    = '0;
    issue_write      = 1'b0;
    issue_victim     = 1'b0;
    issue_victim_tag = '0;
    for (int e = 0; e < N; e++) begin
      if (issue_select[e]) begin
        issue_write            |= write_pending[e];
        issue_victim           |= write_pending[e] && victim_valid[e];
        issue_victim_tag       |= victim_tag[e];
        issue_request.tracker  |= 5'(e);
        issue_request.line     |= line[e];
        issue_request.world    |= world[e];
        issue_request.txn_id   |= txn_id[e];
        issue_request.agent    |= write_pending[e] ? write_agent[e] : agent[e];
      end
    end
    issue_request.write = issue_write;
    if (issue_victim) begin
      issue_request.line = line_of(issue_victim_tag, set_of(issue_request.line));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_req_valid <= 1'b0;
      mem_credits   <= 3'd4;
    end else begin
      mem_req_valid <= fast_send || issue_send;
      mem_credits   <= mem_credits - 3'(fast_send || issue_send) + 3'(mem_credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (fast_send) begin
      mem_req.write   <= new_write_pending;
      mem_req.agent   <= new_write_pending ? new_write_agent : new_request.agent;
      mem_req.tracker <= new_tracker_index;
      mem_req.line    <= new_request.line;
      mem_req.world   <= new_request.world;
      mem_req.txn_id  <= new_request.txn_id;
    end else if (issue_send) begin
      mem_req <= issue_request;
    end
  end

  // ------------------------------------------------------------------
  // Handover to the response pool
  // ------------------------------------------------------------------

  logic [N-1:0] done;
  logic [N-1:0] handover_select;

  // A read needs a normal response entry, a release may take the escape one.
  always_comb begin
    handover_select = '0;
    handover        = 1'b0;
    for (int e = 0; e < N; e++) begin
      done[e] = tracker_valid[e] && !forward_wait[e] && !mem_busy[e] &&
                !write_pending[e] && !read_pending[e];
      if (done[e] && (response_two || (response_one && release_op[e])) && !handover) begin
        handover_select[e] = 1'b1;
        handover           = 1'b1;
      end
    end
  end

  always_comb begin
    handover_index     = '0;
    handover_line      = '0;
    handover_way       = '0;
    handover_way_valid = 1'b0;
    handover_agent     = '0;
    handover_txn_id    = '0;
    handover_state     = '0;
    handover_needs_ack = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (handover_select[e]) begin
        handover_index     |= 5'(e);
        handover_line      |= line[e];
        handover_way       |= way[e];
        handover_way_valid |= way_valid[e];
        handover_agent     |= agent[e];
        handover_txn_id    |= txn_id[e];
        handover_state     |= grant_state[e];
        handover_needs_ack |= !release_op[e];
      end
    end
  end

  // ------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------

  logic [N-1:0] new_select;

  assign new_select = new_tracker ? N'(1) << new_tracker_index : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (new_select[e]) begin
        line[e]          <= new_request.line;
        victim_tag[e]    <= new_victim_tag;
        agent[e]         <= new_request.agent;
        write_agent[e]   <= new_write_agent;
        txn_id[e]        <= new_request.txn_id;
        world[e]         <= new_request.world;
        way[e]           <= new_way;
        grant_state[e]   <= new_grant_state;
        victim_valid[e]  <= new_victim_valid;
        release_op[e]    <= new_request.opcode == OP_WRITE_BACK || new_request.opcode == OP_EVICT;
        way_valid[e]     <= new_way_valid;
        owner_forward[e] <= new_owner_forward;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_valid <= '0;
      forward_wait  <= '0;
      write_pending <= '0;
      read_pending  <= '0;
      mem_busy      <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (new_select[e]) begin
          tracker_valid[e] <= 1'b1;
          forward_wait[e]  <= new_forward_wait;
          write_pending[e] <= new_write_pending && !fast_send;
          read_pending[e]  <= new_read_pending && !(fast_send && !new_write_pending);
          mem_busy[e]      <= fast_send;
        end else begin
          if (handover_select[e]) begin
            tracker_valid[e] <= 1'b0;
          end
          if (issue_send && issue_select[e]) begin
            mem_busy[e] <= 1'b1;
            if (write_pending[e]) begin
              write_pending[e] <= 1'b0;
            end else begin
              read_pending[e] <= 1'b0;
            end
          end
          if (completion_valid && completion_tracker == 5'(e)) begin
            mem_busy[e] <= 1'b0;
          end
          if (forward_done && forward_done_tracker == 5'(e)) begin
            forward_wait[e] <= 1'b0;
            // Only an owner can hold dirty data.
            if (forward_done_dirty && owner_forward[e]) begin
              write_pending[e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  assign busy = |tracker_valid || mem_req_valid;

endmodule

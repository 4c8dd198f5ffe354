// =====================================================================
// alloc_ctrl.sv: cycle-7 verdict and pool allocation
// =====================================================================

module alloc_ctrl import ha_pkg::*; #(
  parameter int REQUEST_TRACKERS = 32
) (
  input  logic                              clk,
  input  logic                              reset,

  // Lookup in cycle 7
  input  logic                              lookup_valid,
  input  logic [2:0]                        opcode,
  input  logic                              restart,
  input  logic                              own_match,
  input  logic [5:0]                        own_blocker,
  input  logic [WAYS-1:0]                   way_tracked,
  input  logic [WAYS-1:0][5:0]              way_blocker,

  // Way compare
  input  logic [WAYS-1:0]                   entry_valid,
  input  logic [WAYS-1:0]                   tag_hit,
  input  logic [WAYS-1:0][1:0]              entry_state,
  input  logic [WAYS-1:0]                   owner_is_agent,
  input  logic [WAYS-1:0]                   other_sharers,

  // Pool occupancy
  input  logic [REQUEST_TRACKERS-1:0]       tracker_valid,
  input  logic [FORWARD_ENTRIES-1:0]        forward_valid,

  // Decision
  output logic                              accept,
  output verdict_kind_t                     kind,
  output logic [5:0]                        blocker,
  output logic [4:0]                        tracker_index,
  output logic                              forward_alloc,
  output logic [3:0]                        forward_index,
  output logic                              hit,
  output logic                              evict,
  output logic [WAYS-1:0]                   way_select,
  output logic [1:0]                        way_index,

  output pool_status_t                      pool_status
);

  // ------------------------------------------------------------------
  // Free entries, precomputed one cycle ahead
  // ------------------------------------------------------------------

  // Lowest set bit and occupancy flags of a vector
  function automatic logic [4:0] lowest(input logic [31:0] vector);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic at_least_two(input logic [31:0] vector);
    logic one;
    logic two;
    one = 1'b0;
    two = 1'b0;
    for (int i = 0; i < 32; i++) begin
      two = two | (one & vector[i]);
      one = one | vector[i];
    end
    return two;
  endfunction

  logic        last_tracker_alloc;
  logic [4:0]  last_tracker_index;
  logic        last_forward_alloc;
  logic [3:0]  last_forward_index;

  logic [31:0] tracker_free;
  logic [31:0] tracker_free_after;
  logic [31:0] forward_free;
  logic [31:0] forward_free_after;

  logic [4:0]  tracker_first_q;
  logic [4:0]  tracker_next_q;
  logic        tracker_one_q;
  logic        tracker_two_q;
  logic        tracker_next_one_q;
  logic        tracker_next_two_q;
  logic [3:0]  forward_first_q;
  logic [3:0]  forward_next_q;
  logic        forward_one_q;
  logic        forward_two_q;
  logic        forward_next_one_q;
  logic        forward_next_two_q;

  logic        tracker_one;
  logic        tracker_two;
  logic        forward_one;
  logic        forward_two;

  // The request in cycle 8 holds its entries until they are written, and
  // the request now in cycle 7 may take the first free one. The second
  // set of values excludes both, for a request right behind.
  always_comb begin
    tracker_free = '0;
    forward_free = '0;
    tracker_free[REQUEST_TRACKERS-1:0]  = ~tracker_valid;
    forward_free[FORWARD_ENTRIES-1:0]   = ~forward_valid;
    if (last_tracker_alloc) begin
      tracker_free[last_tracker_index] = 1'b0;
    end
    if (last_forward_alloc) begin
      forward_free[5'(last_forward_index)] = 1'b0;
    end
    tracker_free_after = tracker_free;
    forward_free_after = forward_free;
    tracker_free_after[tracker_index] = 1'b0;
    forward_free_after[5'(forward_index)] = 1'b0;
  end

  always_ff @(posedge clk) begin
    tracker_first_q    <= lowest(tracker_free);
    tracker_one_q      <= |tracker_free;
    tracker_two_q      <= at_least_two(tracker_free);
    tracker_next_q     <= lowest(tracker_free_after);
    tracker_next_one_q <= |tracker_free_after;
    tracker_next_two_q <= at_least_two(tracker_free_after);
    forward_first_q    <= 4'(lowest(forward_free));
    forward_one_q      <= |forward_free;
    forward_two_q      <= at_least_two(forward_free);
    forward_next_q     <= 4'(lowest(forward_free_after));
    forward_next_one_q <= |forward_free_after;
    forward_next_two_q <= at_least_two(forward_free_after);
  end

  assign tracker_index = last_tracker_alloc ? tracker_next_q     : tracker_first_q;
  assign tracker_one   = last_tracker_alloc ? tracker_next_one_q : tracker_one_q;
  assign tracker_two   = last_tracker_alloc ? tracker_next_two_q : tracker_two_q;
  assign forward_index = last_forward_alloc ? forward_next_q     : forward_first_q;
  assign forward_one   = last_forward_alloc ? forward_next_one_q : forward_one_q;
  assign forward_two   = last_forward_alloc ? forward_next_two_q : forward_two_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_tracker_alloc <= 1'b0;
      last_forward_alloc <= 1'b0;
    end else begin
      last_tracker_alloc <= accept;
      last_forward_alloc <= forward_alloc;
    end
  end

  always_ff @(posedge clk) begin
    last_tracker_index <= tracker_index;
    last_forward_index <= forward_index;
  end

  // Usable entries for the top
  always_ff @(posedge clk) begin
    if (reset) begin
      pool_status <= '0;
    end else begin
      pool_status.request_normal <= at_least_two(tracker_free);
      pool_status.request_escape <= |tracker_free;
      pool_status.forward_normal <= at_least_two(forward_free);
      pool_status.forward_escape <= |forward_free;
    end
  end

  // ------------------------------------------------------------------
  // Ways
  // ------------------------------------------------------------------

  logic [1:0]      victim_pointer;
  logic [1:0]      victim_way;
  logic [WAYS-1:0] victim_select;
  logic [WAYS-1:0] free_ways;
  logic [1:0]      free_way;
  logic            free_any;
  logic [1:0]      hit_way;
  logic            victim_unique;
  logic            hit_owner_other;
  logic            hit_shared_other;
  logic [1:0]      pointer_next;

  // Next untracked way after the last replaced one
  always_comb begin
    victim_way = victim_pointer;
    for (int step = 4; step >= 1; step--) begin
      if (!way_tracked[2'(victim_pointer + 2'(step))]) begin
        victim_way = 2'(victim_pointer + 2'(step));
      end
    end
  end

  assign pointer_next  = victim_pointer + 2'd1;
  assign victim_select = WAYS'(1) << victim_way;

  // First free way
  assign free_ways = ~entry_valid & ~way_tracked;
  assign free_any  = |free_ways;

  always_comb begin
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free_ways[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign hit     = |tag_hit;
  assign hit_way = {tag_hit[3] | tag_hit[2], tag_hit[3] | tag_hit[1]};

  always_comb begin
    hit_owner_other  = 1'b0;
    hit_shared_other = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      hit_owner_other  |= tag_hit[way] && entry_state[way] == STATE_UNIQUE && !owner_is_agent[way];
      hit_shared_other |= tag_hit[way] && entry_state[way] == STATE_SHARED && other_sharers[way];
    end
  end

  assign victim_unique = entry_state[victim_way] == STATE_UNIQUE;

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  logic refusing_reads;
  logic refusing_releases;
  logic release_op;
  logic behind;
  logic request_usable;
  logic victim_blocked;
  logic forward_needed;
  logic single_owner;
  logic forward_usable;

  assign release_op = opcode == OP_WRITE_BACK || opcode == OP_EVICT;
  assign behind     = (release_op ? refusing_releases : refusing_reads) && !restart;

  assign request_usable = tracker_two || (tracker_one && release_op);
  assign victim_blocked = !release_op && !hit && (&way_tracked);
  assign evict          = !release_op && !hit && !free_any;

  assign forward_needed = !release_op && (hit ? (hit_owner_other || (opcode != OP_READ_SHARED && hit_shared_other)) : evict);
  assign single_owner   = hit ? hit_owner_other : victim_unique;
  assign forward_usable = forward_two || (forward_one && single_owner);

  // Refusals that need no SRAM data come first in the chain. The blocker
  // is chosen from registers alone, so it stays off the SRAM path.
  always_comb begin
    kind = VERDICT_ACCEPT;
    if (behind) begin
      kind = VERDICT_BEHIND;
    end else if (own_match) begin
      kind = VERDICT_LINE;
    end else if (!request_usable) begin
      kind = VERDICT_POOL_REQ;
    end else if (victim_blocked) begin
      kind = VERDICT_LINE;
    end else if (forward_needed && !forward_usable) begin
      kind = VERDICT_POOL_FWD;
    end
  end

  assign blocker = own_match ? own_blocker : way_blocker[pointer_next];

  assign accept        = lookup_valid && kind == VERDICT_ACCEPT;
  assign forward_alloc = accept && forward_needed;

  // Way taken by the request
  always_comb begin
    if (hit) begin
      way_select = tag_hit;
      way_index  = hit_way;
    end else if (free_any) begin
      way_select = WAYS'(1) << free_way;
      way_index  = free_way;
    end else begin
      way_select = victim_select;
      way_index  = victim_way;
    end
  end

  // Class refusal state and victim pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      refusing_reads    <= 1'b0;
      refusing_releases <= 1'b0;
      victim_pointer    <= '0;
    end else if (lookup_valid) begin
      if (release_op) begin
        refusing_releases <= !accept;
      end else begin
        refusing_reads <= !accept;
      end
      if (accept && evict) begin
        victim_pointer <= victim_way;
      end
    end
  end

endmodule

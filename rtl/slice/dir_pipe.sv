// =====================================================================
// dir_pipe.sv: directory lookup pipeline, cycles 6 to 8
// =====================================================================

module dir_pipe import ha_pkg::*; #(
  parameter int REQUEST_TRACKERS = 32
) (
  input  logic                              clk,
  input  logic                              reset,

  // Queue head
  input  logic                              head_valid,
  input  request_t                          head_request,
  input  logic                              head_restart,
  output logic                              head_pop,

  // Line match in cycle 6
  output logic [LINE_BITS-1:0]              lookup_line,
  input  logic                              tracker_match,
  input  logic [4:0]                        tracker_match_index,
  input  logic [WAYS-1:0]                   tracker_way_tracked,
  input  logic [WAYS-1:0][4:0]              tracker_way_index,
  input  logic                              response_match,
  input  logic [3:0]                        response_match_index,
  input  logic [WAYS-1:0]                   response_way_tracked,
  input  logic [WAYS-1:0][3:0]              response_way_index,

  // Retirements of this cycle
  input  logic                              tracker_retire,
  input  logic [4:0]                        tracker_retire_index,
  input  logic                              response_retire,
  input  logic [3:0]                        response_retire_index,

  // Pool occupancy
  input  logic [REQUEST_TRACKERS-1:0]       tracker_valid,
  input  logic [FORWARD_ENTRIES-1:0]        forward_valid,

  // New request tracker, cycle 8
  output logic                              new_tracker,
  output logic [4:0]                        new_tracker_index,
  output request_t                          new_request,
  output logic                              new_victim_valid,
  output logic [TAG_BITS-1:0]               new_victim_tag,
  output logic [1:0]                        new_way,
  output logic                              new_way_valid,
  output logic                              new_forward_wait,
  output logic                              new_owner_forward,
  output logic                              new_write_pending,
  output logic [AGENT_BITS-1:0]             new_write_agent,
  output logic                              new_read_pending,
  output logic [1:0]                        new_grant_state,

  // New forward entry, cycle 8
  output logic                              new_forward,
  output logic [3:0]                        new_forward_index,
  output logic [1:0]                        new_forward_opcode,
  output logic [LINE_BITS-1:0]              new_forward_line,
  output logic [AGENTS-1:0]                 new_forward_targets,

  // BIST access
  input  logic                              bist_active,
  input  logic                              bist_access,
  input  logic                              bist_write,
  input  logic [SET_BITS-1:0]               bist_address,
  input  logic [63:0]                       bist_data,
  output logic [WAYS-1:0][63:0]             bist_read_data,

  // Outputs
  output logic                              verdict_valid,
  output verdict_t                          verdict,
  output pool_status_t                      pool_status,
  output logic                              ready,
  output logic                              parity_error,
  output logic                              busy
);

  // ------------------------------------------------------------------
  // Directory clear and ready
  // ------------------------------------------------------------------

  logic                clear_active;
  logic [SET_BITS-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_set    <= '0;
      ready        <= 1'b0;
    end else if (bist_active) begin
      clear_active <= 1'b0;
      ready        <= 1'b0;
    end else if (clear_active) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(SETS - 1)) begin
        clear_active <= 1'b0;
        ready        <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Cycle 6: line match and SRAM read
  // ------------------------------------------------------------------

  logic          lookup_valid;
  request_t      lookup_request;
  logic          lookup_restart;
  logic          lookup_stall;
  logic          lookup_advance;
  logic          lookup_load;

  logic          decide_valid;
  request_t      decide_request;
  logic          decide_restart;

  logic          build_valid;
  logic          build_accept;
  request_t      build_request;

  // Wait for a request of the same set in cycle 7, and for the port
  // while the request in cycle 8 writes.
  assign lookup_stall   = (decide_valid && set_of(decide_request.line) == set_of(lookup_request.line)) ||
                          (build_valid && build_accept) || !ready;
  assign lookup_advance = lookup_valid && !lookup_stall;
  assign lookup_load    = !lookup_valid || lookup_advance;
  assign head_pop       = head_valid && lookup_load && ready;
  assign lookup_line    = lookup_request.line;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (lookup_load) begin
      lookup_valid <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      lookup_request <= head_request;
      lookup_restart <= head_restart;
    end
  end

  // Blocker of the line and of each way
  logic [5:0]            own_blocker;
  logic [WAYS-1:0]       way_tracked;
  logic [WAYS-1:0][5:0]  way_blocker;

  assign own_blocker = tracker_match ? {1'b0, tracker_match_index} : {2'b10, response_match_index};

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_tracked[way] = tracker_way_tracked[way] || response_way_tracked[way];
      way_blocker[way] = tracker_way_tracked[way] ? {1'b0, tracker_way_index[way]} : {2'b10, response_way_index[way]};
    end
  end

  // ------------------------------------------------------------------
  // Directory ways
  // ------------------------------------------------------------------

  logic                            build_write;
  logic [1:0]                      build_way;
  logic [63:0]                     build_word;
  logic [WAYS-1:0]                 way_access;
  logic [WAYS-1:0]                 way_write;
  logic [SET_BITS-1:0]             way_address;
  logic [63:0]                     way_data;

  logic [WAYS-1:0]                 tag_hit;
  logic [WAYS-1:0]                 entry_valid;
  logic [WAYS-1:0]                 parity_bad;
  logic [WAYS-1:0][1:0]            entry_state;
  logic [WAYS-1:0]                 owner_is_agent;
  logic [WAYS-1:0]                 agent_is_sharer;
  logic [WAYS-1:0]                 other_sharers;
  logic [WAYS-1:0][63:0]           read_data;

  // A directory write has priority over a lookup read.
  assign way_address = clear_active ? clear_set :
                       build_write  ? set_of(build_request.line) :
                                      set_of(lookup_request.line);
  assign way_data    = clear_active ? 64'd0 : build_word;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_write[way]  = clear_active || (build_write && build_way == 2'(way));
      way_access[way] = way_write[way] || lookup_advance;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    dir_ram u_dir_ram (
      .clk             (clk),
      .access          (way_access[way]),
      .write           (way_write[way]),
      .address         (way_address),
      .write_data      (way_data),
      .lookup_tag      (tag_of(lookup_request.line)),
      .lookup_agent    (lookup_request.agent),
      .bist_active     (bist_active),
      .bist_access     (bist_access),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_data       (bist_data),
      .read_data       (read_data[way]),
      .tag_hit         (tag_hit[way]),
      .entry_valid     (entry_valid[way]),
      .parity_bad      (parity_bad[way]),
      .entry_state     (entry_state[way]),
      .owner_is_agent  (owner_is_agent[way]),
      .agent_is_sharer (agent_is_sharer[way]),
      .other_sharers   (other_sharers[way])
    );
  end

  assign bist_read_data = read_data;

  // ------------------------------------------------------------------
  // Cycle 7: decision
  // ------------------------------------------------------------------

  logic                 decide_own_match;
  logic [5:0]           decide_own_blocker;
  logic [WAYS-1:0]      decide_way_tracked;
  logic [WAYS-1:0][5:0] decide_way_blocker;
  logic                 last_tracker_retire;
  logic [4:0]           last_tracker_retire_index;
  logic                 last_response_retire;
  logic [3:0]           last_response_retire_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      decide_request     <= lookup_request;
      decide_restart     <= lookup_restart;
      decide_own_match   <= tracker_match || response_match;
      decide_own_blocker <= own_blocker;
      decide_way_tracked <= way_tracked;
      decide_way_blocker <= way_blocker;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_tracker_retire  <= 1'b0;
      last_response_retire <= 1'b0;
    end else begin
      last_tracker_retire  <= tracker_retire;
      last_response_retire <= response_retire;
    end
  end

  always_ff @(posedge clk) begin
    last_tracker_retire_index  <= tracker_retire_index;
    last_response_retire_index <= response_retire_index;
  end

  logic                  accept;
  verdict_kind_t         kind;
  logic [5:0]            blocker;
  logic [4:0]            tracker_index;
  logic                  forward_alloc;
  logic [3:0]            forward_index;
  logic                  hit;
  logic                  evict;
  logic [WAYS-1:0]       way_select;
  logic [1:0]            way_index;

  alloc_ctrl #(
    .REQUEST_TRACKERS (REQUEST_TRACKERS)
  ) u_alloc_ctrl (
    .clk            (clk),
    .reset          (reset),
    .lookup_valid   (decide_valid),
    .opcode         (decide_request.opcode),
    .restart        (decide_restart),
    .own_match      (decide_own_match),
    .own_blocker    (decide_own_blocker),
    .way_tracked    (decide_way_tracked),
    .way_blocker    (decide_way_blocker),
    .entry_valid    (entry_valid),
    .tag_hit        (tag_hit),
    .entry_state    (entry_state),
    .owner_is_agent (owner_is_agent),
    .other_sharers  (other_sharers),
    .tracker_valid  (tracker_valid),
    .forward_valid  (forward_valid),
    .accept         (accept),
    .kind           (kind),
    .blocker        (blocker),
    .tracker_index  (tracker_index),
    .forward_alloc  (forward_alloc),
    .forward_index  (forward_index),
    .hit            (hit),
    .evict          (evict),
    .way_select     (way_select),
    .way_index      (way_index),
    .pool_status    (pool_status)
  );

  // Blocker retired since its line match
  function automatic logic retired(input logic [5:0] entry,
                                   input logic       tracker_event,
                                   input logic [4:0] tracker_event_index,
                                   input logic       response_event,
                                   input logic [3:0] response_event_index);
    if (entry[5]) begin
      return response_event && response_event_index == entry[3:0];
    end
    return tracker_event && tracker_event_index == entry[4:0];
  endfunction

  logic decide_retired;

  assign decide_retired = retired(blocker, last_tracker_retire, last_tracker_retire_index,
                                  last_response_retire, last_response_retire_index) ||
                          retired(blocker, tracker_retire, tracker_retire_index,
                                  response_retire, response_retire_index);

  // Data of the chosen way
  logic [TAG_BITS-1:0] selected_tag;
  logic [1:0]          selected_state;
  logic [AGENTS-1:0]   selected_sharers;
  logic                selected_agent_sharer;

  always_comb begin
    selected_tag          = '0;
    selected_state        = '0;
    selected_sharers      = '0;
    selected_agent_sharer = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_select[way]) begin
        selected_tag          |= read_data[way][25:0];
        selected_state        |= read_data[way][27:26];
        selected_sharers      |= read_data[way][59:28];
        selected_agent_sharer |= agent_is_sharer[way];
      end
    end
  end

  // Parity errors, one pulse per bad way. The bad ways are registered
  // first to keep the count off the SRAM path.
  logic [WAYS-1:0] parity_found;
  logic [3:0]      parity_pending;
  logic [2:0]      parity_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_found <= '0;
    end else begin
      parity_found <= decide_valid ? parity_bad : '0;
    end
  end

  always_comb begin
    parity_new = '0;
    for (int way = 0; way < WAYS; way++) begin
      parity_new += 3'(parity_found[way]);
    end
  end

  logic [4:0] parity_sum;

  assign parity_sum = 5'(parity_pending) + 5'(parity_new) - 5'(parity_pending != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_pending <= '0;
      parity_error   <= 1'b0;
    end else begin
      parity_error   <= parity_pending != 4'd0;
      parity_pending <= parity_sum[4] ? 4'd15 : parity_sum[3:0];
    end
  end

  // ------------------------------------------------------------------
  // Cycle 8: tracker, forward and directory write
  // ------------------------------------------------------------------

  verdict_kind_t       build_kind;
  logic [5:0]          build_blocker;
  logic                build_retired;
  logic [4:0]          build_tracker;
  logic                build_forward;
  logic [3:0]          build_forward_index;
  logic                build_hit;
  logic                build_evict;
  logic [TAG_BITS-1:0] build_tag;
  logic [1:0]          build_state;
  logic [AGENTS-1:0]   build_sharers;
  logic                build_agent_sharer;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid  <= 1'b0;
      build_accept <= 1'b0;
    end else begin
      build_valid  <= decide_valid;
      build_accept <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      build_kind           <= kind;
      build_blocker        <= blocker;
      build_retired        <= decide_retired;
      build_tracker        <= tracker_index;
      build_forward        <= forward_alloc;
      build_forward_index  <= forward_index;
      build_request        <= decide_request;
      build_hit            <= hit;
      build_evict          <= evict;
      build_way            <= way_index;
      build_tag            <= selected_tag;
      build_state          <= selected_state;
      build_sharers        <= selected_sharers;
      build_agent_sharer   <= selected_agent_sharer;
    end
  end

  // Outcome of the request
  logic                  read_shared;
  logic                  read_unique;
  logic                  clean_unique;
  logic                  write_back;
  logic                  release_op;
  logic [AGENTS-1:0]     agent_bit;
  logic [AGENT_BITS-1:0] owner;
  logic [AGENTS-1:0]     owner_bit;
  logic                  line_shared;
  logic                  line_unique;
  logic                  owner_is_requester;
  logic [AGENTS-1:0]     remaining;
  logic [1:0]            final_state;
  logic [AGENTS-1:0]     final_sharers;
  logic [59:0]           final_fields;

  assign read_shared  = build_request.opcode == OP_READ_SHARED;
  assign read_unique  = build_request.opcode == OP_READ_UNIQUE;
  assign clean_unique = build_request.opcode == OP_CLEAN_UNIQUE;
  assign write_back   = build_request.opcode == OP_WRITE_BACK;
  assign release_op   = build_request.opcode == OP_WRITE_BACK || build_request.opcode == OP_EVICT;

  assign agent_bit          = AGENTS'(1) << build_request.agent;
  assign owner              = build_sharers[AGENT_BITS-1:0];
  assign owner_bit          = AGENTS'(1) << owner;
  assign line_shared        = build_hit && build_state == STATE_SHARED;
  assign line_unique        = build_hit && build_state == STATE_UNIQUE;
  assign owner_is_requester = owner == build_request.agent;
  assign remaining          = build_sharers & ~agent_bit;

  always_comb begin
    final_state   = build_state;
    final_sharers = build_sharers;
    if (read_shared) begin
      final_state   = STATE_SHARED;
      final_sharers = agent_bit;
      if (line_shared) begin
        final_sharers = build_sharers | agent_bit;
      end else if (line_unique) begin
        final_sharers = owner_bit | agent_bit;
      end
    end else if (!release_op) begin
      final_state   = STATE_UNIQUE;
      final_sharers = AGENTS'(build_request.agent);
    end else if (line_unique && owner_is_requester) begin
      final_state   = STATE_INVALID;
      final_sharers = '0;
    end else if (line_shared && build_agent_sharer) begin
      final_state   = remaining == '0 ? STATE_INVALID : STATE_SHARED;
      final_sharers = remaining;
    end
  end

  // An Invalid entry is written as zero.
  always_comb begin
    final_fields = '0;
    if (final_state != STATE_INVALID) begin
      final_fields = {final_sharers, final_state, tag_of(build_request.line)};
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_parity
    assign build_word[60 + group] = ^final_fields[15*group +: 15];
  end

  assign build_word[59:0] = final_fields;
  assign build_write      = build_valid && build_accept && (!release_op || build_hit);

  // Tracker fields
  logic [LINE_BITS-1:0] victim_line;

  assign victim_line = line_of(build_tag, set_of(build_request.line));

  assign new_tracker       = build_valid && build_accept;
  assign new_tracker_index = build_tracker;
  assign new_request       = build_request;
  assign new_victim_valid  = build_evict;
  assign new_victim_tag    = build_tag;
  assign new_way           = build_way;
  assign new_way_valid     = build_write && final_state != STATE_INVALID;
  assign new_forward_wait  = build_forward;
  assign new_owner_forward = build_state == STATE_UNIQUE;
  assign new_write_pending = write_back && line_unique && owner_is_requester;
  assign new_write_agent   = write_back ? build_request.agent : owner;
  assign new_read_pending  = read_shared || read_unique || (clean_unique && !(line_shared && build_agent_sharer));
  assign new_grant_state   = release_op ? STATE_INVALID : (read_shared ? STATE_SHARED : STATE_UNIQUE);

  // Forward entry
  assign new_forward       = build_valid && build_forward;
  assign new_forward_index = build_forward_index;
  assign new_forward_line  = build_evict ? victim_line : build_request.line;

  always_comb begin
    if (build_state == STATE_UNIQUE) begin
      new_forward_targets = owner_bit;
      new_forward_opcode  = (read_shared && !build_evict) ? MESH_SNP_TO_SHARED[1:0] : MESH_SNP_TO_INVALID[1:0];
    end else begin
      new_forward_targets = build_evict ? build_sharers : remaining;
      new_forward_opcode  = MESH_SNP_INV[1:0];
    end
  end

  // ------------------------------------------------------------------
  // Verdict register
  // ------------------------------------------------------------------

  logic build_retry;

  assign build_retry = build_kind == VERDICT_LINE &&
                       (build_retired ||
                        retired(build_blocker, tracker_retire, tracker_retire_index,
                                response_retire, response_retire_index));

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
      verdict       <= '0;
    end else begin
      verdict_valid <= build_valid;
      if (build_valid) begin
        verdict.kind    <= build_retry ? VERDICT_RETRY : build_kind;
        verdict.blocker <= (build_kind == VERDICT_LINE) ? build_blocker : 6'd0;
      end
    end
  end

  assign busy = lookup_valid || decide_valid || build_valid || verdict_valid ||
                clear_active || parity_found != '0 || parity_pending != 4'd0 || parity_error;

endmodule

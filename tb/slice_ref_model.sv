// =====================================================================
// slice_ref_model.sv: reference outcomes of the home slice
// =====================================================================

module slice_ref_model import ha_pkg::*; (
  input  logic          clk,
  input  logic          rst,
  input  logic          checking,
  input  logic          req_valid,
  input  request_t      req,
  input  logic          req_restart,
  input  logic          req_credit,
  input  logic          verdict_valid,
  input  verdict_t      verdict,
  input  retire_t       retire,
  input  pool_status_t  pool_status,
  input  logic          mem_req_valid,
  input  mem_request_t  mem_req,
  input  logic          mem_req_credit,
  input  logic          cpl_valid,
  input  logic [4:0]    cpl_tracker,
  input  logic          fwd_valid,
  input  forward_t      fwd,
  input  logic          fwd_credit,
  input  logic          rsp_valid,
  input  response_t     rsp,
  input  logic          rsp_credit,
  input  logic          rsp_in_valid,
  input  response_in_t  rsp_in,
  input  logic          ready,
  input  logic          parity_error,
  output logic [31:0]   errors,
  output logic [31:0]   open_work,
  output logic [31:0]   accepted
);

  // ------------------------------------------------------------------
  // Sizes and state
  // ------------------------------------------------------------------
  localparam int TRACKERS = 32;
  localparam int SLOTS    = 96;
  localparam int WINDOW   = 6;
  localparam int QUIET    = 12;
  localparam int DECISION = 2;

  // Events seen in the last horizon cycles are undone in pessimistic views
  int horizon = WINDOW;

  typedef struct {
    bit        live;
    bit        used;
    bit [2:0]  op;
    bit [4:0]  agent;
    bit [11:0] txn_id;
    bit [3:0]  world;
    bit [33:0] line;
    bit        has_way;
    int        set;
    int        way;
    bit        has_victim;
    bit [33:0] victim_line;
    bit [1:0]  fwd_op;
    bit [33:0] fwd_line;
    bit [31:0] fwd_left;
    int        fwd_total;
    int        fwd_sent;
    int        fwd_responses;
    int        fwd_entry;
    int        fwd_done_cycle;
    bit        owner_forward;
    bit [4:0]  owner;
    bit        owner_dirty;
    bit        release_write;
    bit        write_issued;
    bit        write_done;
    bit        need_read;
    bit        read_after_snoop;
    bit        read_issued;
    bit        read_done;
    bit        memory_busy;
    int        tracker;
    int        entry;
    int        stage;
    int        moved_cycle;
    bit [1:0]  comp_state;
    bit        comp_sent;
    bit        ack_sent;
    int        end_cycle;
    int        accept_cycle;
    bit        blocked;
    int        blocked_way;
    bit [1:0]  final_state;
    bit [31:0] final_sharers;
    bit [4:0]  final_owner;
    bit [3:0]  candidates;
  } txn_t;

  typedef struct {
    request_t request;
    bit       restart;
    int       cycle;
  } pending_t;

  typedef struct {
    int tracker;
    int entry;
    int cycle;
    int used;
  } move_t;

  typedef struct {
    verdict_kind_t kind;
    int            blocker;
    bit            loose;
    int            holder;
  } judgement_t;

  txn_t      tx [SLOTS];
  pending_t  pending [$];
  move_t     moves [$];

  logic [1:0]  dir_state   [SETS][WAYS];
  logic [33:0] dir_line    [SETS][WAYS];
  logic [31:0] dir_sharers [SETS][WAYS];
  logic [4:0]  dir_owner   [SETS][WAYS];
  int          last_replaced;

  bit behind [2];
  int cycle;
  int reset_cycles;
  int since_reset;
  int ready_cycle;
  int last_activity;
  int mem_queue;
  int fwd_queue;
  int rsp_queue;
  int request_credits;
  int error_total;
  int accept_total;

  // Last retire notice of each entry, and when it can have been taken again
  int tracker_notice  [TRACKERS];
  int response_notice [RESPONSE_ENTRIES];
  int response_taken  [RESPONSE_ENTRIES];
  int set_accept      [SETS];

  assign errors   = error_total;
  assign accepted = accept_total;

  function automatic void fail(input string message);
    error_total++;
    if (error_total <= 20) begin
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  function automatic bit is_release(input bit [2:0] op);
    return op == OP_WRITE_BACK || op == OP_EVICT;
  endfunction

  function automatic string op_name(input bit [2:0] op);
    case (op)
      OP_READ_SHARED:  return "ReadShared";
      OP_READ_UNIQUE:  return "ReadUnique";
      OP_CLEAN_UNIQUE: return "CleanUnique";
      OP_WRITE_BACK:   return "WriteBack";
      OP_EVICT:        return "Evict";
      default:         return "bad opcode";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Holders of lines, ways and pool entries
  // ------------------------------------------------------------------

  // Pessimistic views keep what changed inside the window, the others
  // take every notice seen so far.
  function automatic bit tracking(input int s, input bit pessimistic);
    if (!tx[s].used) return 0;
    if (tx[s].live) return 1;
    return pessimistic && tx[s].end_cycle >= cycle - horizon;
  endfunction

  function automatic bit in_tracker(input int s, input bit pessimistic);
    if (tx[s].live && tx[s].stage == 0) return 1;
    return pessimistic && tx[s].used && tx[s].moved_cycle >= cycle - horizon;
  endfunction

  function automatic int blocker_of(input int s, input bit pessimistic, output bit loose);
    loose = 0;
    if (in_tracker(s, pessimistic)) begin
      if (tx[s].tracker < 0) begin
        loose = 1;
        return 0;
      end
      return tx[s].tracker;
    end
    return 32 + tx[s].entry;
  endfunction

  // A victim line is tracked until the evicting request leaves its
  // tracker, since the response entry holds only the new line.
  function automatic int holder_of_line(input bit [33:0] line, input bit pessimistic);
    for (int s = 0; s < SLOTS; s++) begin
      if (tracking(s, pessimistic) && tx[s].line == line) return s;
      if (tx[s].has_victim && tx[s].victim_line == line && in_tracker(s, pessimistic)) return s;
    end
    return -1;
  endfunction

  // A retry names a holder that retired in cycle 6, 7 or 8: one of the
  // line, or of the way after the pointer when every way was tracked
  function automatic bit retry_fits(input request_t r, input verdict_t v);
    bit [33:0] line = r.line;
    int        set  = int'(set_of(r.line));
    int        way  = (last_replaced + 1) % WAYS;
    bit        full;
    txn_t      t;

    horizon = DECISION;
    t = plan(r, 1);
    full = holder_of_line(line, 1) < 0 && t.blocked;
    horizon = WINDOW;
    for (int s = 0; s < SLOTS; s++) begin
      if (tracking(s, 1) && (tx[s].line == line || (tx[s].has_victim && tx[s].victim_line == line) ||
                             (full && holds_way(s, set, way)))) begin
        if (!v.blocker[5]) begin
          if ((tx[s].tracker < 0 || tx[s].tracker == int'(v.blocker[4:0])) && tx[s].moved_cycle >= cycle - DECISION) return 1;
          // A holder of unknown tracker may have left in a move not yet
          // matched to it, which the later Comp will settle.
          if (tx[s].tracker < 0 && tx[s].stage == 0) begin
            foreach (moves[m]) begin
              if (moves[m].tracker == int'(v.blocker[4:0]) && moves[m].cycle >= cycle - DECISION) return 1;
            end
          end
        end else begin
          if (tx[s].stage == 1 && tx[s].entry == int'(v.blocker[3:0]) && !tx[s].live && tx[s].end_cycle >= cycle - DECISION) return 1;
        end
      end
    end
    return 0;
  endfunction

  // A way left Invalid is written as zero, so it is free to fill at once.
  function automatic bit holds_way(input int s, input int set, input int way);
    return tx[s].has_way && tx[s].final_state != STATE_INVALID && tx[s].set == set && tx[s].way == way;
  endfunction

  function automatic int holder_of_way(input int set, input int way, input bit pessimistic);
    for (int s = 0; s < SLOTS; s++) begin
      if (tracking(s, pessimistic) && holds_way(s, set, way)) return s;
    end
    return -1;
  endfunction

  function automatic int trackers_busy(input bit pessimistic);
    int count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (in_tracker(s, pessimistic)) count++;
    end
    return pessimistic ? count : count - moves.size();
  endfunction

  function automatic bit forward_busy(input int s, input bit pessimistic);
    if (!tx[s].used || tx[s].fwd_total == 0) return 0;
    if (!tx[s].live && !(pessimistic && tx[s].end_cycle >= cycle - horizon)) return 0;
    if (tx[s].fwd_responses < tx[s].fwd_total) return 1;
    return pessimistic && tx[s].fwd_done_cycle >= cycle - horizon;
  endfunction

  function automatic int forwards_busy(input bit pessimistic);
    int count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (forward_busy(s, pessimistic)) count++;
    end
    return count;
  endfunction

  function automatic int responses_busy();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (tx[s].live && tx[s].stage == 1) count++;
    end
    return count + moves.size();
  endfunction

  // ------------------------------------------------------------------
  // Outcome of a request on the directory
  // ------------------------------------------------------------------
  function automatic void add_forward(inout txn_t t, input bit [1:0] opcode, input bit [31:0] targets,
                                      input bit [33:0] line, input bit owner_forward);
    t.fwd_op        = opcode;
    t.fwd_left      = targets;
    t.fwd_total     = $countones(targets);
    t.fwd_line      = line;
    t.owner_forward = owner_forward && t.fwd_total == 1;
  endfunction

  function automatic txn_t plan(input request_t r, input bit pessimistic);
    txn_t      t;
    int        set = int'(set_of(r.line));
    int        hit = -1;
    bit [1:0]  state;
    bit [31:0] sharers;
    bit [4:0]  owner;
    bit [31:0] self = 32'd1 << r.agent;

    t = '{default: 0};
    t.used        = 1;
    t.live        = 1;
    t.op          = r.opcode;
    t.agent       = r.agent;
    t.txn_id      = r.txn_id;
    t.world       = r.world;
    t.line        = r.line;
    t.set         = set;
    t.tracker     = -1;
    t.entry       = -1;
    t.fwd_entry   = -1;
    t.moved_cycle = -1000;
    t.end_cycle   = -1000;
    t.fwd_done_cycle = -1000;

    for (int w = 0; w < WAYS; w++) begin
      if (dir_state[set][w] != STATE_INVALID && dir_line[set][w] == r.line) hit = w;
    end
    state   = hit >= 0 ? dir_state[set][hit] : STATE_INVALID;
    sharers = hit >= 0 ? dir_sharers[set][hit] : '0;
    owner   = hit >= 0 ? dir_owner[set][hit] : '0;

    // Own line
    t.final_state   = state;
    t.final_sharers = sharers;
    t.final_owner   = r.agent;
    if (is_release(r.opcode)) t.final_owner = owner;
    case (r.opcode)
      OP_READ_SHARED: begin
        t.comp_state = STATE_SHARED;
        t.need_read  = 1;
        t.final_state = STATE_SHARED;
        if (state == STATE_UNIQUE && owner != r.agent) begin
          add_forward(t, 2'd2, 32'd1 << owner, r.line, 1);
          t.owner            = owner;
          t.read_after_snoop = 1;
          t.final_sharers    = (32'd1 << owner) | self;
        end else if (state == STATE_UNIQUE) begin
          t.final_sharers = self;
        end else begin
          t.final_sharers = sharers | self;
        end
      end
      OP_READ_UNIQUE, OP_CLEAN_UNIQUE: begin
        t.comp_state    = STATE_UNIQUE;
        t.final_state   = STATE_UNIQUE;
        t.final_sharers = self;
        t.need_read     = 1;
        if (state == STATE_SHARED) begin
          if ((sharers & ~self) != 0) add_forward(t, 2'd1, sharers & ~self, r.line, 0);
          if (r.opcode == OP_CLEAN_UNIQUE && (sharers & self) != 0) t.need_read = 0;
        end else if (state == STATE_UNIQUE && owner != r.agent) begin
          add_forward(t, 2'd3, 32'd1 << owner, r.line, 1);
          t.owner            = owner;
          t.read_after_snoop = 1;
        end
      end
      default: begin
        t.comp_state = STATE_INVALID;
        if (state == STATE_UNIQUE && owner == r.agent) begin
          t.final_state   = STATE_INVALID;
          t.final_sharers = '0;
          t.release_write = r.opcode == OP_WRITE_BACK;
        end else if (state == STATE_SHARED && (sharers & self) != 0) begin
          t.final_sharers = sharers & ~self;
          t.final_state   = t.final_sharers == 0 ? STATE_INVALID : STATE_SHARED;
        end
      end
    endcase

    // Way: hit, lowest empty way, or victim after the pointer
    if (hit >= 0) begin
      t.has_way = 1;
      t.way     = hit;
    end else if (!is_release(r.opcode)) begin
      int empty = -1;
      int victim = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (dir_state[set][w] == STATE_INVALID) empty = w;
      end
      if (empty >= 0) begin
        t.has_way = 1;
        t.way     = empty;
      end else begin
        for (int step = 1; step <= WAYS && victim < 0; step++) begin
          int w = (last_replaced + step) % WAYS;
          if (holder_of_way(set, w, pessimistic) < 0 && holder_of_line(dir_line[set][w], pessimistic) < 0) victim = w;
        end
        if (victim < 0) begin
          t.blocked     = 1;
          t.blocked_way = (last_replaced + 1) % WAYS;
        end else begin
          t.has_way     = 1;
          t.way         = victim;
          t.has_victim  = 1;
          t.victim_line = dir_line[set][victim];
          if (dir_state[set][victim] == STATE_UNIQUE) begin
            add_forward(t, 2'd3, 32'd1 << dir_owner[set][victim], t.victim_line, 1);
            t.owner            = dir_owner[set][victim];
            t.read_after_snoop = 1;
          end else begin
            add_forward(t, 2'd1, dir_sharers[set][victim], t.victim_line, 0);
          end
        end
      end
    end
    return t;
  endfunction

  function automatic judgement_t judge(input request_t r, input bit pessimistic);
    judgement_t j;
    int         holder;
    int         free;
    txn_t       t;

    j = '{kind: VERDICT_ACCEPT, blocker: 0, loose: 0, holder: -1};
    holder = holder_of_line(r.line, pessimistic);
    if (holder >= 0) begin
      j.kind    = VERDICT_LINE;
      j.holder  = holder;
      j.blocker = blocker_of(holder, pessimistic, j.loose);
      return j;
    end

    free = TRACKERS - trackers_busy(pessimistic);
    if (free < (is_release(r.opcode) ? 1 : 2)) begin
      j.kind = VERDICT_POOL_REQ;
      return j;
    end

    t = plan(r, pessimistic);
    if (t.blocked) begin
      holder    = holder_of_way(int'(set_of(r.line)), t.blocked_way, pessimistic);
      if (holder < 0) holder = holder_of_line(dir_line[int'(set_of(r.line))][t.blocked_way], pessimistic);
      j.kind    = VERDICT_LINE;
      j.holder  = holder;
      j.blocker = holder >= 0 ? blocker_of(holder, pessimistic, j.loose) : 0;
      return j;
    end

    if (t.fwd_total > 0) begin
      free = FORWARD_ENTRIES - forwards_busy(pessimistic);
      if (free < (t.owner_forward ? 1 : 2)) begin
        j.kind = VERDICT_POOL_FWD;
        return j;
      end
    end
    return j;
  endfunction

  function automatic bit tracker_held(input int tracker, input int except);
    for (int s = 0; s < SLOTS; s++) begin
      if (s != except && tx[s].live && tx[s].stage == 0 && tx[s].tracker == tracker) return 1;
    end
    return 0;
  endfunction

  // A move frees its tracker, which the holder can have taken only if it
  // was accepted three cycles or more after the notice.
  function automatic bit tracker_taken(input int tracker, input int holder);
    foreach (moves[m]) begin
      if (moves[m].tracker == tracker && moves[m].cycle > tx[holder].accept_cycle - 3) return 1;
    end
    return tracker_held(tracker, holder);
  endfunction

  function automatic int parked_move(input int entry);
    foreach (moves[m]) begin
      if (moves[m].entry == entry) return m;
    end
    return -1;
  endfunction

  // A holder of unknown tracker may have left in a move not yet matched
  // to it, so the response entry of that move also fits.
  function automatic bit same(input judgement_t j, input verdict_t v);
    if (v.kind != j.kind) return 0;
    if (j.loose && v.blocker[5]) return parked_move(int'(v.blocker[3:0])) >= 0 && grant_ready(j.holder);
    if (j.loose) return !tracker_taken(int'(v.blocker[4:0]), j.holder);
    return int'(v.blocker) == j.blocker;
  endfunction

  // A tracker or move named by a refusal is learnt when it was not yet known.
  function automatic void learn_blocker(input bit [33:0] line, input verdict_t v);
    int holder = holder_of_line(line, 1);
    int move;
    if (holder < 0 || tx[holder].tracker >= 0 || !in_tracker(holder, 1)) return;
    if (!v.blocker[5]) begin
      tx[holder].tracker = int'(v.blocker[4:0]);
      return;
    end
    move = parked_move(int'(v.blocker[3:0]));
    if (move >= 0 && grant_ready(holder)) begin
      hand_over(holder, moves[move]);
      moves.delete(move);
    end
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++) begin
      if (!tx[s].used) return s;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (!tx[s].live && tx[s].end_cycle < cycle - 4 * WINDOW) return s;
    end
    fail("reference model out of transaction slots");
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Verdicts
  // ------------------------------------------------------------------

  // A tracker freed by its notice is taken again only by a request of the
  // set that it blocks, accepted after the notice. A response entry is
  // taken again by a tracker's move.
  function automatic void check_notice(input bit [33:0] line, input verdict_t v);
    int notice;
    bit taken;
    if (v.blocker[5]) begin
      notice = response_notice[int'(v.blocker[3:0])];
      taken  = response_taken[int'(v.blocker[3:0])] > notice;
    end else begin
      notice = tracker_notice[int'(v.blocker[4:0])];
      taken  = set_accept[int'(set_of(line))] > notice;
    end
    if (notice >= 0 && notice < cycle && !taken) begin
      fail($sformatf("line refusal of line 0x%09h names blocker 0x%02h, whose retire notice came at cycle %0d",
                     line, v.blocker, notice));
    end
  endfunction
  function automatic void take_verdict(input verdict_t v);
    pending_t   p;
    judgement_t exact;
    bit         release_class;
    bit         good;

    if (pending.size() == 0) begin
      fail($sformatf("verdict kind %0d with no request waiting for one", v.kind));
      return;
    end
    p = pending.pop_front();
    release_class = is_release(p.request.opcode);

    if (v.kind == VERDICT_ACCEPT) set_accept[int'(set_of(p.request.line))] = cycle;
    if (p.restart) behind[release_class] = 0;
    if (behind[release_class]) begin
      if (v.kind != VERDICT_BEHIND || v.blocker != 0) begin
        fail($sformatf("%s of line 0x%09h from agent %0d: verdict %0d blocker 0x%02h, expected behind an earlier refusal",
                       op_name(p.request.opcode), p.request.line, p.request.agent, v.kind, v.blocker));
      end
      return;
    end

    // The line match of cycle 6 has taken every notice that arrived three
    // cycles or more before the verdict, and no later one.
    horizon = DECISION;
    exact   = judge(p.request, 1);
    horizon = WINDOW;
    good = same(exact, v);
    if (!good && v.kind == VERDICT_RETRY) good = retry_fits(p.request, v);
    if (!good) begin
      fail($sformatf("%s of line 0x%09h from agent %0d: verdict %0d blocker 0x%02h, expected %0d/0x%02h",
                     op_name(p.request.opcode), p.request.line, p.request.agent, v.kind, v.blocker,
                     exact.kind, exact.blocker));
    end

    if (v.kind == VERDICT_LINE) begin
      check_notice(p.request.line, v);
      learn_blocker(p.request.line, v);
    end
    if (v.kind != VERDICT_ACCEPT) begin
      behind[release_class] = 1;
      return;
    end
    start(p.request);
  endfunction

  function automatic void start(input request_t r);
    int   s = free_slot();
    txn_t t;

    // The way is chosen about three cycles before the verdict is seen.
    // Victims that holders leaving near then make possible stay open
    // until a forward names one.
    horizon = DECISION;
    t = plan(r, 1);
    for (int h = 0; h <= WINDOW; h++) begin
      txn_t other;
      horizon = h;
      other = plan(r, h > 0);
      if (other.has_victim && t.has_victim) t.candidates[other.way] = 1;
    end
    horizon = WINDOW;

    accept_total++;
    if (t.blocked) begin
      fail($sformatf("%s of line 0x%09h accepted with every way of set %0d tracked",
                     op_name(r.opcode), r.line, t.set));
      return;
    end
    t.accept_cycle = cycle;
    tx[s] = t;
    if (trace) begin
      $display("%0d model: %s line %09h way %0d victim %0d pointer %0d set %02h ways %09h/%0d %09h/%0d %09h/%0d %09h/%0d",
               cycle, op_name(r.opcode), r.line, t.has_way ? t.way : -1, t.has_victim, last_replaced, t.set,
               dir_line[t.set][0], dir_state[t.set][0], dir_line[t.set][1], dir_state[t.set][1],
               dir_line[t.set][2], dir_state[t.set][2], dir_line[t.set][3], dir_state[t.set][3]);
    end
    if (t.has_victim) last_replaced = t.way;
    if (t.has_way) begin
      dir_line[t.set][t.way]    = t.final_state == STATE_INVALID ? '0 : r.line;
      dir_state[t.set][t.way]   = t.final_state;
      dir_sharers[t.set][t.way] = t.final_state == STATE_SHARED ? t.final_sharers : '0;
      dir_owner[t.set][t.way]   = t.final_state == STATE_UNIQUE ? t.final_owner : '0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Forwards and forward responses
  // ------------------------------------------------------------------
  // A victim taken at the edge of a holder's retirement: the first
  // forward names the way, and the directory is moved to match.
  function automatic int switch_victim(input forward_t f);
    for (int s = 0; s < SLOTS; s++) begin
      if (tx[s].live && tx[s].has_victim && tx[s].fwd_sent == 0 && tx[s].candidates != 0) begin
        for (int w = 0; w < WAYS; w++) begin
          if (tx[s].candidates[w] && w != tx[s].way && dir_line[tx[s].set][w] == f.line &&
              dir_state[tx[s].set][w] != STATE_INVALID) begin
            int        old_way = tx[s].way;
            int        set     = tx[s].set;
            bit [1:0]  state   = dir_state[set][w];
            bit [31:0] sharers = dir_sharers[set][w];
            bit [4:0]  owner   = dir_owner[set][w];
            txn_t      switched;

            // New line into way w, the first victim back into its way
            dir_line[set][w]    = dir_line[set][old_way];
            dir_state[set][w]   = dir_state[set][old_way];
            dir_sharers[set][w] = dir_sharers[set][old_way];
            dir_owner[set][w]   = dir_owner[set][old_way];
            dir_line[set][old_way]    = tx[s].victim_line;
            dir_state[set][old_way]   = tx[s].owner_forward ? STATE_UNIQUE : STATE_SHARED;
            dir_sharers[set][old_way] = tx[s].owner_forward ? '0 : tx[s].fwd_left;
            dir_owner[set][old_way]   = tx[s].owner_forward ? tx[s].owner : '0;

            // Edit a copy, because the simulator loses the other fields of
            // tx[s] when the element itself is passed to an inout argument.
            switched                  = tx[s];
            switched.way              = w;
            switched.victim_line      = f.line;
            switched.owner            = owner;
            switched.read_after_snoop = state == STATE_UNIQUE;
            add_forward(switched, state == STATE_UNIQUE ? 2'd3 : 2'd1,
                        state == STATE_UNIQUE ? 32'd1 << owner : sharers, f.line, state == STATE_UNIQUE);
            tx[s] = switched;
            if (last_replaced == old_way) last_replaced = w;
            if (trace) $display("%0d model: victim of line %09h moved from way %0d to way %0d", cycle, tx[s].line, old_way, w);
            if (tx[s].fwd_left[f.target] && tx[s].fwd_op == f.opcode) return s;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic void take_forward(input forward_t f);
    int found = -1;
    for (int s = 0; s < SLOTS && found < 0; s++) begin
      if (tx[s].live && tx[s].fwd_left[f.target] && tx[s].fwd_line == f.line && tx[s].fwd_op == f.opcode) found = s;
    end
    if (found < 0) found = switch_victim(f);
    if (found < 0) begin
      fail($sformatf("unexpected forward opcode %0d to agent %0d of line 0x%09h, entry %0d",
                     f.opcode, f.target, f.line, f.entry));
      return;
    end
    if (tx[found].fwd_entry < 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (s != found && forward_busy(s, 0) && tx[s].fwd_entry == int'(f.entry)) begin
          fail($sformatf("forward of line 0x%09h uses entry %0d, which line 0x%09h holds",
                         f.line, f.entry, tx[s].fwd_line));
        end
      end
      tx[found].fwd_entry = int'(f.entry);
    end else if (tx[found].fwd_entry != int'(f.entry)) begin
      fail($sformatf("forward of line 0x%09h to agent %0d names entry %0d, its other flits %0d",
                     f.line, f.target, f.entry, tx[found].fwd_entry));
    end
    tx[found].fwd_left[f.target] = 0;
    tx[found].fwd_sent++;
  endfunction

  function automatic void take_snoop_response(input response_in_t r);
    int found = -1;
    for (int s = 0; s < SLOTS && found < 0; s++) begin
      if (tx[s].live && tx[s].fwd_entry == int'(r.entry) && tx[s].fwd_responses < tx[s].fwd_sent) found = s;
    end
    if (found < 0) begin
      fail($sformatf("testbench sent SnpResp to forward entry %0d, which waits for none", r.entry));
      return;
    end
    tx[found].fwd_responses++;
    if (tx[found].owner_forward && r.dirty) tx[found].owner_dirty = 1;
    if (tx[found].fwd_responses == tx[found].fwd_total) tx[found].fwd_done_cycle = cycle;
  endfunction

  // ------------------------------------------------------------------
  // Memory requests and completions
  // ------------------------------------------------------------------
  function automatic bit snoops_done(input int s);
    return tx[s].fwd_left == 0 && tx[s].fwd_responses == tx[s].fwd_total;
  endfunction

  function automatic void take_memory_request(input mem_request_t m);
    int    found = -1;
    string name  = m.write ? "MemWrite" : "MemRead";

    for (int s = 0; s < SLOTS && found < 0; s++) begin
      if (tx[s].live) begin
        if (m.write) begin
          if (tx[s].release_write && !tx[s].write_issued && tx[s].line == m.line && tx[s].agent == m.agent) found = s;
          if (tx[s].owner_forward && tx[s].owner_dirty && !tx[s].write_issued && tx[s].fwd_line == m.line &&
              tx[s].owner == m.agent && snoops_done(s)) found = s;
        end else begin
          if (tx[s].need_read && !tx[s].read_issued && tx[s].line == m.line && tx[s].agent == m.agent) found = s;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected %s(%0d) of line 0x%09h, tracker %0d", name, m.agent, m.line, m.tracker));
      return;
    end

    if (m.world != tx[found].world || m.txn_id != tx[found].txn_id) begin
      fail($sformatf("%s of line 0x%09h carries world %0d txn 0x%03h, expected %0d and 0x%03h",
                     name, m.line, m.world, m.txn_id, tx[found].world, tx[found].txn_id));
    end
    if (tx[found].memory_busy) begin
      fail($sformatf("%s of line 0x%09h while another memory request of its transaction is open", name, m.line));
    end
    if (!m.write && tx[found].read_after_snoop && !snoops_done(found)) begin
      fail($sformatf("MemRead of line 0x%09h before the owner's SnpResp", m.line));
    end
    if (!m.write && tx[found].owner_dirty && !tx[found].write_done) begin
      fail($sformatf("MemRead of line 0x%09h before the completion of the owner's MemWrite", m.line));
    end
    // The tracker of a move not yet matched has retired, so it may be reused.
    if (tx[found].tracker < 0) begin
      if (tracker_held(int'(m.tracker), found)) begin
        fail($sformatf("%s of line 0x%09h names tracker %0d, which another request holds", name, m.line, m.tracker));
      end
      tx[found].tracker = int'(m.tracker);
    end else if (tx[found].tracker != int'(m.tracker)) begin
      fail($sformatf("%s of line 0x%09h names tracker %0d, expected %0d", name, m.line, m.tracker, tx[found].tracker));
    end
    tx[found].memory_busy = 1;
    if (m.write) tx[found].write_issued = 1;
    else tx[found].read_issued = 1;
  endfunction

  function automatic void take_completion(input int tracker);
    for (int s = 0; s < SLOTS; s++) begin
      if (tx[s].live && tx[s].stage == 0 && tx[s].tracker == tracker && tx[s].memory_busy) begin
        tx[s].memory_busy = 0;
        if (tx[s].read_issued) tx[s].read_done = 1;
        else tx[s].write_done = 1;
        return;
      end
    end
    fail($sformatf("testbench completed tracker %0d, which has no memory request open", tracker));
  endfunction

  // ------------------------------------------------------------------
  // Retirement, grant and CompAck
  // ------------------------------------------------------------------
  function automatic bit grant_ready(input int s);
    if (!snoops_done(s)) return 0;
    if (tx[s].memory_busy) return 0;
    if (tx[s].need_read && !tx[s].read_done) return 0;
    if (tx[s].release_write && !tx[s].write_done) return 0;
    if (tx[s].owner_dirty && !tx[s].write_done) return 0;
    return 1;
  endfunction

  function automatic void hand_over(input int s, input move_t m);
    if (tx[s].tracker >= 0 && tx[s].tracker != m.tracker) begin
      fail($sformatf("line 0x%09h retired tracker %0d, expected %0d", tx[s].line, m.tracker, tx[s].tracker));
    end
    if (!grant_ready(s)) begin
      fail($sformatf("%s of line 0x%09h handed to a response entry before its forwards and memory finished",
                     op_name(tx[s].op), tx[s].line));
    end
    if (m.used > (is_release(tx[s].op) ? 15 : 14)) begin
      fail($sformatf("%s of line 0x%09h took response entry %0d with %0d of 16 in use",
                     op_name(tx[s].op), tx[s].line, m.entry, m.used));
    end
    tx[s].tracker     = m.tracker;
    tx[s].stage       = 1;
    tx[s].entry       = m.entry;
    tx[s].moved_cycle = m.cycle;
  endfunction

  function automatic void take_retire(input retire_t r);
    if (r.response_valid) response_notice[int'(r.response_index)] = cycle;
    if (r.request_valid) begin
      tracker_notice[int'(r.request_index)] = cycle;
      if (r.moved_valid) response_taken[int'(r.moved_index)] = cycle;
    end

    if (r.response_valid) begin
      int found = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (tx[s].live && tx[s].stage == 1 && tx[s].entry == int'(r.response_index)) found = s;
      end
      if (found < 0) begin
        fail($sformatf("response entry %0d retired while it held nothing", r.response_index));
      end else begin
        if (!tx[found].comp_sent || (!is_release(tx[found].op) && !tx[found].ack_sent)) begin
          fail($sformatf("response entry %0d of line 0x%09h retired before its %s",
                         r.response_index, tx[found].line, tx[found].comp_sent ? "CompAck" : "Comp"));
        end
        tx[found].live      = 0;
        tx[found].end_cycle = cycle;
      end
    end

    if (r.request_valid) begin
      move_t m;
      int    found = -1;
      int    count = 0;
      m = '{tracker: int'(r.request_index), entry: int'(r.moved_index), cycle: cycle, used: responses_busy()};
      if (!r.moved_valid) fail($sformatf("tracker %0d retired without a response entry", r.request_index));
      for (int s = 0; s < SLOTS; s++) begin
        if (tx[s].live && tx[s].stage == 1 && tx[s].entry == m.entry) begin
          fail($sformatf("tracker %0d moved to response entry %0d, which line 0x%09h holds",
                         m.tracker, m.entry, tx[s].line));
        end
      end
      foreach (moves[k]) begin
        if (moves[k].entry == m.entry) fail($sformatf("two trackers moved to response entry %0d", m.entry));
      end
      for (int s = 0; s < SLOTS && found < 0; s++) begin
        if (tx[s].live && tx[s].stage == 0 && tx[s].tracker == m.tracker) found = s;
      end
      if (found < 0) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (tx[s].live && tx[s].stage == 0 && tx[s].tracker < 0 && grant_ready(s)) begin
            found = s;
            count++;
          end
        end
        if (count == 0) fail($sformatf("tracker %0d retired while it held nothing", m.tracker));
        if (count != 1) found = -1;
      end
      if (found >= 0) hand_over(found, m);
      else moves.push_back(m);
    end
  endfunction

  function automatic void take_response(input response_t r);
    int found = -1;
    for (int s = 0; s < SLOTS && found < 0; s++) begin
      if (tx[s].live && tx[s].agent == r.agent && tx[s].txn_id == r.txn_id && !tx[s].comp_sent) found = s;
    end
    if (found < 0) begin
      fail($sformatf("unexpected response opcode %0d state %0d to agent %0d txn 0x%03h, entry %0d",
                     r.opcode, r.state, r.agent, r.txn_id, r.entry));
      return;
    end
    if (tx[found].stage == 0) begin
      int m = -1;
      foreach (moves[k]) begin
        if (moves[k].entry == int'(r.entry)) m = k;
      end
      if (m < 0) begin
        fail($sformatf("Comp of line 0x%09h from entry %0d before its tracker moved there", tx[found].line, r.entry));
        tx[found].stage = 1;
        tx[found].entry = int'(r.entry);
      end else begin
        hand_over(found, moves[m]);
        moves.delete(m);
      end
    end
    if (r.opcode != 2'd1 || r.state != tx[found].comp_state || int'(r.entry) != tx[found].entry) begin
      fail($sformatf("%s of line 0x%09h from agent %0d: response opcode %0d state %0d entry %0d, expected Comp state %0d entry %0d",
                     op_name(tx[found].op), tx[found].line, r.agent, r.opcode, r.state, r.entry,
                     tx[found].comp_state, tx[found].entry));
    end
    if (!grant_ready(found)) begin
      fail($sformatf("Comp of line 0x%09h before its forwards and memory finished", tx[found].line));
    end
    tx[found].comp_sent = 1;
  endfunction

  function automatic void take_comp_ack(input int entry);
    for (int s = 0; s < SLOTS; s++) begin
      if (tx[s].live && tx[s].stage == 1 && tx[s].entry == entry && tx[s].comp_sent && !tx[s].ack_sent &&
          !is_release(tx[s].op)) begin
        tx[s].ack_sent = 1;
        return;
      end
    end
    fail($sformatf("testbench sent CompAck to response entry %0d, which waits for none", entry));
  endfunction

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------
  function automatic void clear();
    for (int s = 0; s < SLOTS; s++) tx[s] = '{default: 0};
    pending.delete();
    moves.delete();
    for (int set = 0; set < SETS; set++) begin
      for (int w = 0; w < WAYS; w++) begin
        dir_state[set][w]   = STATE_INVALID;
        dir_line[set][w]    = '0;
        dir_sharers[set][w] = '0;
        dir_owner[set][w]   = '0;
      end
    end
    for (int e = 0; e < TRACKERS; e++) tracker_notice[e] = -1;
    for (int e = 0; e < RESPONSE_ENTRIES; e++) begin
      response_notice[e] = -1;
      response_taken[e]  = -1;
    end
    for (int set = 0; set < SETS; set++) set_accept[set] = -1;
    last_replaced   = 0;
    behind[0]       = 0;
    behind[1]       = 0;
    mem_queue       = 0;
    fwd_queue       = 0;
    rsp_queue       = 0;
    request_credits = 4;
  endfunction

  function automatic int open_count();
    int count = pending.size() + moves.size();
    for (int s = 0; s < SLOTS; s++) begin
      if (tx[s].live) count++;
    end
    return count;
  endfunction

  initial begin
    error_total  = 0;
    accept_total = 0;
    cycle        = 0;
    ready_cycle  = -1;
    clear();
  end

  // ------------------------------------------------------------------
  // Port monitor
  // ------------------------------------------------------------------
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    cycle++;
    if (trace && !rst) begin
      if (req_valid) $display("%0d req op %0d agent %0d line %09h restart %0d", cycle, req.opcode, req.agent, req.line, req_restart);
      if (verdict_valid) $display("%0d verdict %0d blocker %02h", cycle, verdict.kind, verdict.blocker);
      if (retire.request_valid) $display("%0d retire tracker %0d moved %0d entry %0d", cycle, retire.request_index, retire.moved_valid, retire.moved_index);
      if (retire.response_valid) $display("%0d retire entry %0d", cycle, retire.response_index);
      if (mem_req_valid) $display("%0d mem write %0d agent %0d tracker %0d line %09h", cycle, mem_req.write, mem_req.agent, mem_req.tracker, mem_req.line);
      if (cpl_valid) $display("%0d cpl %0d", cycle, cpl_tracker);
      if (fwd_valid) $display("%0d fwd op %0d target %0d entry %0d line %09h", cycle, fwd.opcode, fwd.target, fwd.entry, fwd.line);
      if (rsp_valid) $display("%0d rsp op %0d state %0d agent %0d txn %03h entry %0d", cycle, rsp.opcode, rsp.state, rsp.agent, rsp.txn_id, rsp.entry);
      if (rsp_in_valid) $display("%0d rsp_in snoop %0d entry %0d dirty %0d", cycle, rsp_in.snoop, rsp_in.entry, rsp_in.dirty);
    end
    if (rst) begin
      reset_cycles++;
      since_reset = 0;
      ready_cycle = -1;
      clear();
      if (reset_cycles > 3) begin
        if (verdict_valid || mem_req_valid || fwd_valid || rsp_valid || req_credit || ready ||
            retire.request_valid || retire.response_valid) begin
          fail("slice output active in reset");
        end
      end
    end else begin
      reset_cycles = 0;
      since_reset++;
      if (ready && ready_cycle < 0) begin
        ready_cycle = since_reset;
        if (checking && (ready_cycle < 256 || ready_cycle > 272)) begin
          fail($sformatf("ready rose %0d cycles after reset, the clear takes 256", ready_cycle));
        end
      end
      if (checking && ready_cycle >= 0 && !ready) fail("ready fell outside reset");
      if (checking && parity_error) fail("parity error on a directory written only by the slice");
      if (checking && ready_cycle < 0 && (verdict_valid || mem_req_valid || fwd_valid || rsp_valid || req_credit)) begin
        fail("slice output active before ready");
      end

      if (checking) begin
        // Channels with credits, send before credit
        if (mem_req_valid) begin
          if (mem_queue >= 4) fail("memory request sent without a credit");
          mem_queue++;
        end
        if (fwd_valid) begin
          if (fwd_queue >= 4) fail("forward sent without a credit");
          fwd_queue++;
        end
        if (rsp_valid) begin
          if (rsp_queue >= 4) fail("response sent without a credit");
          rsp_queue++;
        end
        if (mem_req_credit) mem_queue--;
        if (fwd_credit) fwd_queue--;
        if (rsp_credit) rsp_queue--;
        if (req_credit) begin
          request_credits++;
          if (request_credits > 4) fail("request credit returned with no request taken");
        end

        // Inputs of this cycle
        if (req_valid) begin
          request_credits--;
          pending.push_back('{request: req, restart: req_restart, cycle: cycle});
        end
        if (rsp_in_valid) begin
          if (rsp_in.snoop) take_snoop_response(rsp_in);
          else take_comp_ack(int'(rsp_in.entry));
        end
        if (cpl_valid) take_completion(int'(cpl_tracker));

        // Outputs, notices first
        if (retire.request_valid || retire.response_valid) take_retire(retire);
        if (verdict_valid) take_verdict(verdict);
        if (fwd_valid) take_forward(fwd);
        if (mem_req_valid) take_memory_request(mem_req);
        if (rsp_valid) take_response(rsp);

        // Pool status once the slice has been quiet
        if (req_valid || rsp_in_valid || cpl_valid || verdict_valid || fwd_valid || mem_req_valid || rsp_valid ||
            retire.request_valid || retire.response_valid) begin
          last_activity = cycle;
        end
        if (ready_cycle >= 0 && cycle - last_activity > QUIET) begin
          int           trackers_free;
          int           forwards_free;
          pool_status_t expected;
          trackers_free = TRACKERS - trackers_busy(0);
          forwards_free = FORWARD_ENTRIES - forwards_busy(0);
          expected.request_normal = trackers_free >= 2;
          expected.request_escape = trackers_free >= 1;
          expected.forward_normal = forwards_free >= 2;
          expected.forward_escape = forwards_free >= 1;
          if (pool_status != expected) begin
            fail($sformatf("pool status %04b with %0d trackers (%0d moving) and %0d forward entries free, expected %04b",
                           pool_status, trackers_free, moves.size(), forwards_free, expected));
            last_activity = cycle;
          end
        end
      end
    end
    open_work <= open_count();
  end

endmodule

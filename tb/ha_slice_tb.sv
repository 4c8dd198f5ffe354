// =====================================================================
// ha_slice_tb.sv: self-checking testbench of the home slice
// =====================================================================

module ha_slice_tb;

  import ha_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Clock, run options and watchdog
  // ------------------------------------------------------------------
  real   period_ns = 1.1765;
  string test_name = "outcomes";
  int    seed      = 1;
  int    cycle     = 0;
  int    watchdog  = 120000;
  int    error_total = 0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1765;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic void fail(input string message);
    error_total++;
    if (error_total <= 20) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Slice under test
  // ------------------------------------------------------------------
  logic                         scan_en   = 1'b0;
  logic                         test_mode = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         wake      = 1'b0;
  logic                         req_valid = 1'b0;
  request_t                     req       = '0;
  logic                         req_restart = 1'b0;
  logic                         req_credit;
  logic                         verdict_valid;
  verdict_t                     verdict;
  retire_t                      retire;
  pool_status_t                 pool_status;
  logic                         mem_req_valid;
  mem_request_t                 mem_req;
  logic                         mem_req_credit = 1'b0;
  logic                         cpl_valid      = 1'b0;
  logic [4:0]                   cpl_tracker    = '0;
  logic                         fwd_valid;
  forward_t                     fwd;
  logic                         fwd_credit     = 1'b0;
  logic                         rsp_valid;
  response_t                    rsp;
  logic                         rsp_credit     = 1'b0;
  logic                         rsp_in_valid   = 1'b0;
  response_in_t                 rsp_in         = '0;
  logic                         ready;
  logic                         parity_error;
  logic                         bist_start     = 1'b0;
  logic                         bist_done;
  logic [3:0]                   bist_fail;

  ha_slice dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wake           (wake),
    .req_valid      (req_valid),
    .req            (req),
    .req_restart    (req_restart),
    .req_credit     (req_credit),
    .verdict_valid  (verdict_valid),
    .verdict        (verdict),
    .retire         (retire),
    .pool_status    (pool_status),
    .mem_req_valid  (mem_req_valid),
    .mem_req        (mem_req),
    .mem_req_credit (mem_req_credit),
    .cpl_valid      (cpl_valid),
    .cpl_tracker    (cpl_tracker),
    .fwd_valid      (fwd_valid),
    .fwd            (fwd),
    .fwd_credit     (fwd_credit),
    .rsp_valid      (rsp_valid),
    .rsp            (rsp),
    .rsp_credit     (rsp_credit),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in         (rsp_in),
    .ready          (ready),
    .parity_error   (parity_error),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  logic        checking = 1'b1;
  logic [31:0] model_errors;
  logic [31:0] model_open;
  logic [31:0] model_accepted;

  slice_ref_model u_model (
    .clk            (clk),
    .rst            (rst),
    .checking       (checking),
    .req_valid      (req_valid),
    .req            (req),
    .req_restart    (req_restart),
    .req_credit     (req_credit),
    .verdict_valid  (verdict_valid),
    .verdict        (verdict),
    .retire         (retire),
    .pool_status    (pool_status),
    .mem_req_valid  (mem_req_valid),
    .mem_req        (mem_req),
    .mem_req_credit (mem_req_credit),
    .cpl_valid      (cpl_valid),
    .cpl_tracker    (cpl_tracker),
    .fwd_valid      (fwd_valid),
    .fwd            (fwd),
    .fwd_credit     (fwd_credit),
    .rsp_valid      (rsp_valid),
    .rsp            (rsp),
    .rsp_credit     (rsp_credit),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in         (rsp_in),
    .ready          (ready),
    .parity_error   (parity_error),
    .errors         (model_errors),
    .open_work      (model_open),
    .accepted       (model_accepted)
  );

  // ------------------------------------------------------------------
  // Agent behaviour
  // ------------------------------------------------------------------
  localparam int MEM = 0;
  localparam int FWD = 1;
  localparam int RSP = 2;

  typedef struct {
    request_t r;
    bit       restart;
    bit       automatic_restart;
    int       ticket;
    int       due;
  } send_t;

  typedef struct {
    int tracker;
    int due;
    bit hold;
  } completion_t;

  typedef struct {
    bit       snoop;
    bit [3:0] entry;
    bit       dirty;
    int       due;
    bit       hold;
    int       agent;
  } message_t;

  typedef struct {
    bit        write;
    int        tracker;
    bit [33:0] line;
    int        agent;
  } memory_log_t;

  send_t       send_queue [$];
  int          waiting [$];
  verdict_t    result [int];
  request_t    ticket_request [int];
  completion_t completions [$];
  message_t    messages [$];
  int          credit_due [3][$];
  memory_log_t memory_log [$];
  response_t   comp_log [$];
  int          refused [2][$];

  int  request_credits = 4;
  int  request_gap     = 0;
  int  last_send       = -100;
  int  next_ticket     = 0;
  int  next_txn        = 1;
  bit  class_refused [2];
  int  in_flight [2];

  int  memory_min   = 4;
  int  memory_max   = 20;
  int  snoop_min    = 2;
  int  snoop_max    = 12;
  int  ack_min      = 2;
  int  ack_max      = 12;
  int  dirty_mode   = 2;
  int  credit_delay [3] = '{1, 1, 1};
  bit  credit_hold  [3];
  bit  hold_completions = 0;
  bit  hold_snoops      = 0;
  bit  hold_acks        = 0;
  int  hold_ack_agent   = -1;

  function automatic int between(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit release_op(input bit [2:0] op);
    return op == OP_WRITE_BACK || op == OP_EVICT;
  endfunction

  // ------------------------------------------------------------------
  // Port driver, one cycle ahead so that wake leads every input
  // ------------------------------------------------------------------
  logic         next_req_valid;
  request_t     next_req;
  logic         next_restart;
  logic         next_cpl_valid;
  logic [4:0]   next_cpl_tracker;
  logic         next_rsp_in_valid;
  response_in_t next_rsp_in;
  logic [2:0]   next_credit;
  logic         next_bist_start;
  bit           bist_request;

  initial begin
    next_req_valid    = 0;
    next_req          = '0;
    next_restart      = 0;
    next_cpl_valid    = 0;
    next_cpl_tracker  = '0;
    next_rsp_in_valid = 0;
    next_rsp_in       = '0;
    next_credit       = '0;
    next_bist_start   = 0;
    bist_request      = 0;
  end

  function automatic void clear_agents();
    send_queue.delete();
    waiting.delete();
    completions.delete();
    messages.delete();
    for (int c = 0; c < 3; c++) credit_due[c].delete();
    refused[0].delete();
    refused[1].delete();
    request_credits  = 4;
    class_refused[0] = 0;
    class_refused[1] = 0;
    in_flight[0]     = 0;
    in_flight[1]     = 0;
    next_req_valid    = 0;
    next_cpl_valid    = 0;
    next_rsp_in_valid = 0;
    next_credit       = '0;
  endfunction

  // Outputs of the slice, sampled before the edge updates them
  function automatic void observe();
    if (req_credit) request_credits++;
    if (verdict_valid) begin
      int ticket;
      if (waiting.size() == 0) begin
        fail("verdict with no request in flight");
      end else begin
        ticket = waiting.pop_front();
        result[ticket] = verdict;
        in_flight[release_op(ticket_request[ticket].opcode)]--;
        if (verdict.kind != VERDICT_ACCEPT) begin
          class_refused[release_op(ticket_request[ticket].opcode)] = 1;
          refused[release_op(ticket_request[ticket].opcode)].push_back(ticket);
        end
      end
    end
    if (mem_req_valid) begin
      completions.push_back('{tracker: int'(mem_req.tracker), due: cycle + between(memory_min, memory_max),
                              hold: hold_completions});
      memory_log.push_back('{write: mem_req.write, tracker: int'(mem_req.tracker), line: mem_req.line,
                             agent: int'(mem_req.agent)});
      credit_due[MEM].push_back(cycle + credit_delay[MEM]);
    end
    if (fwd_valid) begin
      bit dirty = dirty_mode == 1;
      if (dirty_mode == 2) dirty = 1'($urandom % 2);
      messages.push_back('{snoop: 1, entry: fwd.entry, dirty: dirty, due: cycle + between(snoop_min, snoop_max),
                           hold: hold_snoops, agent: int'(fwd.target)});
      credit_due[FWD].push_back(cycle + credit_delay[FWD]);
    end
    if (rsp_valid) begin
      comp_log.push_back(rsp);
      if (rsp.state != STATE_INVALID) begin
        messages.push_back('{snoop: 0, entry: rsp.entry, dirty: 0, due: cycle + between(ack_min, ack_max),
                             hold: hold_acks || int'(rsp.agent) == hold_ack_agent, agent: int'(rsp.agent)});
      end
      credit_due[RSP].push_back(cycle + credit_delay[RSP]);
    end
  endfunction

  function automatic void decide();
    int ahead = cycle + 1;

    next_req_valid = 0;
    next_restart   = 0;
    if (send_queue.size() > 0 && request_credits > 0 && ahead - last_send > request_gap &&
        send_queue[0].due <= ahead) begin
      send_t s = send_queue.pop_front();
      bit    release_class = release_op(s.r.opcode);
      next_req_valid = 1;
      next_req       = s.r;
      next_restart   = s.restart;
      if (s.automatic_restart && class_refused[release_class]) next_restart = 1;
      if (next_restart) class_refused[release_class] = 0;
      request_credits--;
      last_send = ahead;
      waiting.push_back(s.ticket);
      in_flight[release_class]++;
    end

    next_cpl_valid = 0;
    foreach (completions[i]) begin
      if (!completions[i].hold && completions[i].due <= ahead) begin
        next_cpl_valid   = 1;
        next_cpl_tracker = 5'(completions[i].tracker);
        completions.delete(i);
        break;
      end
    end

    next_rsp_in_valid = 0;
    foreach (messages[i]) begin
      if (!messages[i].hold && messages[i].due <= ahead) begin
        next_rsp_in_valid  = 1;
        next_rsp_in.snoop  = messages[i].snoop;
        next_rsp_in.entry  = messages[i].entry;
        next_rsp_in.dirty  = messages[i].dirty;
        messages.delete(i);
        break;
      end
    end

    for (int c = 0; c < 3; c++) begin
      next_credit[c] = 0;
      if (!credit_hold[c] && credit_due[c].size() > 0 && credit_due[c][0] <= ahead) begin
        next_credit[c] = 1;
        void'(credit_due[c].pop_front());
      end
    end

    next_bist_start = bist_request;
    bist_request    = 0;
  endfunction

  // Each process has its own generator in a four-state simulator, so
  // this one is seeded from +seed at its first edge as well.
  bit driver_seeded = 0;

  always @(posedge clk) begin
    if (!driver_seeded) begin
      void'($urandom(seed + 1));
      driver_seeded = 1;
    end
    cycle <= cycle + 1;
    if (!rst) observe();
    req_valid      <= next_req_valid;
    req            <= next_req;
    req_restart    <= next_restart;
    cpl_valid      <= next_cpl_valid;
    cpl_tracker    <= next_cpl_tracker;
    rsp_in_valid   <= next_rsp_in_valid;
    rsp_in         <= next_rsp_in;
    mem_req_credit <= next_credit[MEM];
    fwd_credit     <= next_credit[FWD];
    rsp_credit     <= next_credit[RSP];
    bist_start     <= next_bist_start;
    if (rst) begin
      clear_agents();
      wake <= 1'b0;
    end else begin
      decide();
      wake <= next_req_valid || next_cpl_valid || next_rsp_in_valid || next_credit != 0 || next_bist_start;
    end
    if (cycle > watchdog) begin
      $display("ERROR watchdog expired after %0d cycles in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Request helpers
  // ------------------------------------------------------------------
  function automatic bit [33:0] line_at(input int set, input int tag);
    return line_of({22'(tag), 4'h9}, 8'(set));
  endfunction

  function automatic int send(input bit [2:0] op, input int agent, input bit [33:0] line,
                              input int restart = -1, input int due = 0);
    send_t s;
    s.r.opcode = op;
    s.r.agent  = 5'(agent);
    s.r.txn_id = 12'(next_txn);
    s.r.world  = 4'(agent + next_txn);
    s.r.line   = line;
    s.restart  = restart == 1;
    s.automatic_restart = restart < 0;
    s.ticket   = next_ticket;
    s.due      = due;
    next_txn++;
    next_ticket++;
    ticket_request[s.ticket] = s.r;
    send_queue.push_back(s);
    return s.ticket;
  endfunction

  function automatic int resend(input int ticket, input int restart = -1);
    send_t s;
    s.r        = ticket_request[ticket];
    s.restart  = restart == 1;
    s.automatic_restart = restart < 0;
    s.ticket   = next_ticket;
    s.due      = 0;
    next_ticket++;
    ticket_request[s.ticket] = s.r;
    send_queue.push_back(s);
    return s.ticket;
  endfunction

  task automatic wait_verdict(input int ticket, output verdict_t v);
    int limit = cycle + 2000;
    while (!result.exists(ticket)) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("no verdict for request %0d", ticket));
        v = '0;
        return;
      end
    end
    v = result[ticket];
  endtask

  task automatic expect_verdict(input int ticket, input verdict_kind_t kind, input int blocker = -1);
    verdict_t v;
    wait_verdict(ticket, v);
    if (v.kind != kind || (blocker >= 0 && int'(v.blocker) != blocker)) begin
      fail($sformatf("request %0d (%0d of line 0x%09h): verdict %0d blocker 0x%02h, expected %0d%s",
                     ticket, ticket_request[ticket].opcode, ticket_request[ticket].line, v.kind, v.blocker, kind,
                     blocker >= 0 ? $sformatf(" blocker 0x%02h", blocker) : ""));
    end
  endtask

  task automatic issue(input bit [2:0] op, input int agent, input bit [33:0] line,
                       input verdict_kind_t kind = VERDICT_ACCEPT);
    int ticket = send(op, agent, line);
    expect_verdict(ticket, kind);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit agents_idle();
    if (send_queue.size() > 0 || waiting.size() > 0 || completions.size() > 0 || messages.size() > 0) return 0;
    for (int c = 0; c < 3; c++) begin
      if (credit_due[c].size() > 0) return 0;
    end
    return model_open == 0;
  endfunction

  task automatic drain(input int limit = 4000);
    int stop = cycle + limit;
    while (!agents_idle()) begin
      @(negedge clk);
      if (cycle > stop) begin
        fail($sformatf("slice did not drain: %0d requests to send, %0d verdicts, %0d completions, %0d messages, %0d open",
                       send_queue.size(), waiting.size(), completions.size(), messages.size(), model_open));
        return;
      end
    end
    idle(16);
  endtask

  task automatic release_holds();
    hold_completions = 0;
    hold_snoops      = 0;
    hold_acks        = 0;
    hold_ack_agent   = -1;
    foreach (completions[i]) completions[i].hold = 0;
    foreach (messages[i]) messages[i].hold = 0;
    for (int c = 0; c < 3; c++) credit_hold[c] = 0;
  endtask

  function automatic int tracker_of(input bit [33:0] line, input bit write);
    for (int i = memory_log.size() - 1; i >= 0; i--) begin
      if (memory_log[i].line == line && memory_log[i].write == write) return memory_log[i].tracker;
    end
    return -1;
  endfunction

  function automatic bit comp_seen(input bit [33:0] line, input int agent, input int ticket);
    foreach (comp_log[i]) begin
      if (comp_log[i].agent == 5'(agent) && comp_log[i].txn_id == ticket_request[ticket].txn_id) return 1;
    end
    return 0;
  endfunction

  task automatic reset_slice(input int cycles = 6, input bit wait_ready = 1);
    @(negedge clk);
    rst = 1'b1;
    release_holds();
    idle(cycles);
    rst = 1'b0;
    if (wait_ready) begin
      int stop = cycle + 400;
      while (!ready) begin
        @(negedge clk);
        if (cycle > stop) begin
          fail("ready did not rise after reset");
          return;
        end
      end
      idle(4);
    end
  endtask

  task automatic make_shared(input bit [33:0] line, input int agents [$]);
    foreach (agents[i]) begin
      issue(OP_READ_SHARED, agents[i], line);
      drain();
    end
  endtask

  task automatic make_unique(input bit [33:0] line, input int owner);
    issue(OP_READ_UNIQUE, owner, line);
    drain();
  endtask

  // ------------------------------------------------------------------
  // Outcomes: every opcode on every directory state
  // ------------------------------------------------------------------
  int next_set = 0;

  function automatic bit [33:0] fresh_line();
    next_set++;
    return line_at(next_set % SETS, 1000 + next_set);
  endfunction

  task automatic case_on_state(input bit [2:0] op, input int requester, input int kind, input int dirty);
    bit [33:0] line = fresh_line();
    dirty_mode = dirty;
    case (kind)
      0: ;
      1: make_shared(line, '{requester});
      2: make_shared(line, '{requester, 26, 0, 31, 7});
      3: make_shared(line, '{26, 4, 17});
      4: make_unique(line, requester);
      5: make_unique(line, 26);
      6: make_unique(line, (requester + 11) % AGENTS);
      default: ;
    endcase
    issue(op, requester, line);
    drain();

    // Probe the final state with a ReadUnique from another agent
    issue(OP_READ_UNIQUE, (requester + 5) % AGENTS, line);
    drain();
  endtask

  task automatic test_outcomes();
    bit [2:0] ops [5] = '{OP_READ_SHARED, OP_READ_UNIQUE, OP_CLEAN_UNIQUE, OP_WRITE_BACK, OP_EVICT};
    foreach (ops[o]) begin
      for (int kind = 0; kind < 7; kind++) begin
        for (int dirty = 0; dirty < 2; dirty++) begin
          if (dirty == 0 || kind >= 2) case_on_state(ops[o], 3 + o * 5 + kind, kind, dirty);
        end
      end
    end
    test_victim_states();
  endtask

  // Victims of each state, each owner dirty and clean
  task automatic test_victim_states();
    for (int round = 0; round < 2; round++) begin
      int set = 200 + round;
      dirty_mode = round;
      make_shared(line_at(set, 1), '{1, 26});
      make_unique(line_at(set, 2), 5);
      make_unique(line_at(set, 3), 26);
      make_shared(line_at(set, 4), '{3, 9, 12, 26, 30});
      for (int i = 0; i < 8; i++) begin
        issue(i % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, 20 + i, line_at(set, 10 + i));
        drain();
      end
    end
    dirty_mode = 2;
  endtask

  // ------------------------------------------------------------------
  // Victims beside tracked ways
  // ------------------------------------------------------------------
  task automatic fill_set(input int set, input int base);
    for (int w = 0; w < WAYS; w++) make_shared(line_at(set, base + w), '{1, 2 + w});
  endtask

  task automatic test_victims();
    int tag = 100;

    // Ways held by response entries (CompAck held) and by trackers
    // (completion held), leaving one way free in turn
    for (int holder = 0; holder < 2; holder++) begin
      for (int free_way = 0; free_way < WAYS; free_way++) begin
        int set = 16 + holder * 8 + free_way;
        fill_set(set, tag);
        tag += 8;
        if (holder == 0) hold_ack_agent = 6;
        else hold_completions = 1;
        for (int w = 0; w < WAYS; w++) begin
          if (w != free_way) begin
            issue(OP_READ_UNIQUE, 6, u_model.dir_line[set][w]);
            if (holder == 0) idle(60);
          end
        end
        idle(40);
        issue(OP_READ_SHARED, 8, line_at(set, tag));
        idle(10);
        void'(send(OP_READ_SHARED, 9, line_at(set, tag + 1)));
        idle(40);
        release_holds();
        drain();
        tag += 2;
      end
    end

    // Requests for lines being evicted, in several trackers at once
    for (int set = 40; set < 46; set++) begin
      fill_set(set, tag);
      tag += 4;
    end
    hold_completions = 1;
    hold_snoops      = 1;
    for (int set = 40; set < 46; set++) begin
      void'(send(set % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, 10, line_at(set, tag)));
      tag++;
    end
    idle(40);
    for (int set = 40; set < 46; set++) begin
      for (int w = 0; w < WAYS; w++) void'(send(OP_READ_SHARED, 11, u_model.dir_line[set][w] ^ 34'h1_0000_0000));
    end
    idle(60);
    release_holds();
    drain();

    // Release of a victim line while the evicting read waits for its CompAck
    for (int round = 0; round < 2; round++) begin
      int set = 47 + round;
      for (int w = 0; w < WAYS; w++) make_unique(line_at(set, tag + w), 20 + w);
      tag += 4;
      hold_ack_agent = 13;
      issue(OP_READ_SHARED, 13, line_at(set, tag));
      idle(60);
      for (int w = 0; w < WAYS; w++) void'(send(round ? OP_READ_SHARED : OP_EVICT, 20 + w, line_at(set, tag - 4 + w)));
      idle(40);
      release_holds();
      drain();
      tag++;
    end

    // Unique victims, dirty and clean, with the victim line asked for
    for (int round = 0; round < 4; round++) begin
      int set = 50 + round;
      dirty_mode = round % 2;
      for (int w = 0; w < WAYS; w++) make_unique(line_at(set, tag + w), 26 - w);
      tag += 4;
      hold_snoops = round >= 2;
      for (int i = 0; i < 3; i++) void'(send(OP_READ_SHARED, 12 + i, line_at(set, tag + i)));
      idle(30);
      for (int w = 0; w < WAYS; w++) void'(send(OP_EVICT, 26 - w, u_model.dir_line[set][w]));
      idle(30);
      release_holds();
      drain();
      tag += 3;
    end
    dirty_mode = 2;
  endtask

  // ------------------------------------------------------------------
  // Refusals
  // ------------------------------------------------------------------
  task automatic test_refusals();
    bit [33:0] line = line_at(60, 1);
    int        ticket;
    int        kinds [$];

    // Tracked line: blocker is a response entry, then a tracker
    hold_ack_agent = 1;
    issue(OP_READ_SHARED, 1, line);
    idle(40);
    issue(OP_READ_SHARED, 2, line, VERDICT_LINE);
    issue(OP_WRITE_BACK, 3, line, VERDICT_LINE);
    release_holds();
    drain();
    hold_completions = 1;
    issue(OP_READ_UNIQUE, 4, line_at(61, 1));
    idle(10);
    issue(OP_CLEAN_UNIQUE, 5, line_at(61, 1), VERDICT_LINE);
    issue(OP_EVICT, 5, line_at(61, 1), VERDICT_LINE);
    release_holds();
    drain();

    // Behind and restart, with the restarting request in each slot of
    // the input queue and for each class
    for (int phase = 0; phase < 12; phase++) begin
      bit [2:0] blocked_op = phase % 2 ? OP_EVICT : OP_READ_SHARED;
      bit [2:0] other_op   = phase % 2 ? OP_WRITE_BACK : OP_READ_UNIQUE;
      hold_ack_agent = 1;
      issue(OP_READ_SHARED, 1, line_at(62, 0));
      idle(40);
      request_gap = 0;
      for (int filler = 0; filler < phase % 4; filler++) void'(send(OP_READ_SHARED, 20 + filler, line_at(63 + filler, phase)));
      ticket = send(blocked_op, 2, line_at(62, 0), 1);
      void'(send(other_op, 3, line_at(70, phase), 0));
      void'(send(other_op, 4, line_at(71, phase), 0));
      void'(send(other_op, 5, line_at(72, phase), 1));
      void'(send(other_op, 6, line_at(73, phase), 0));
      expect_verdict(ticket, VERDICT_LINE);
      expect_verdict(ticket + 1, VERDICT_BEHIND);
      expect_verdict(ticket + 2, VERDICT_BEHIND);
      expect_verdict(ticket + 3, VERDICT_ACCEPT);
      expect_verdict(ticket + 4, VERDICT_ACCEPT);
      class_refused[0] = 0;
      class_refused[1] = 0;
      release_holds();
      drain();
    end

    // Retry: the blocker's CompAck is moved across the refused request
    for (int offset = -14; offset <= 6; offset++) begin
      verdict_t v;
      int       due;
      hold_ack_agent = 1;
      issue(OP_READ_SHARED, 1, line);
      idle(40);
      due = cycle + 20;
      foreach (messages[i]) begin
        if (messages[i].hold) begin
          messages[i].hold = 0;
          messages[i].due  = due;
        end
      end
      hold_ack_agent = -1;
      ticket = send(OP_READ_SHARED, 2, line, 1, due + offset);
      wait_verdict(ticket, v);
      kinds.push_back(int'(v.kind));
      drain();
    end
    begin
      string pattern = "";
      int    retries = 0;
      int    stage   = 0;
      bit    good    = 1;
      foreach (kinds[i]) begin
        pattern = {pattern, $sformatf("%0d", kinds[i])};
        case (stage)
          0: if (kinds[i] == VERDICT_RETRY) stage = 1; else if (kinds[i] != VERDICT_LINE) good = 0;
          1: if (kinds[i] == VERDICT_ACCEPT) stage = 2; else if (kinds[i] != VERDICT_RETRY) good = 0;
          default: if (kinds[i] != VERDICT_ACCEPT) good = 0;
        endcase
        if (kinds[i] == VERDICT_RETRY) retries++;
      end
      $display("retry sweep verdicts %s", pattern);
      if (!good || retries != 3) fail($sformatf("retry sweep gave %s, expected line, three retries, then accept", pattern));
    end
  endtask

  // ------------------------------------------------------------------
  // Pools and escape entries
  // ------------------------------------------------------------------
  task automatic test_pools();
    bit [33:0] owned [$];
    int        held [$];
    int        next_owned = 0;
    int        ticket;

    // Lines owned by agent 9 for WriteBacks that hold a tracker
    for (int i = 0; i < 40; i++) begin
      owned.push_back(line_at(64 + i, 7));
      void'(send(OP_READ_UNIQUE, 9, owned[i]));
    end
    drain();

    // Request pool: 31 reads and one WriteBack fill it
    hold_completions = 1;
    for (int i = 0; i < 31; i++) issue(OP_READ_SHARED, 10 + i % 8, line_at(120 + i, 3));
    issue(OP_WRITE_BACK, 9, owned[next_owned++]);
    idle(30);
    issue(OP_READ_SHARED, 1, line_at(160, 3), VERDICT_POOL_REQ);
    issue(OP_EVICT, 1, line_at(161, 3), VERDICT_POOL_REQ);
    idle(20);
    if (pool_status.request_normal) fail("pool status shows a free request tracker with none free");
    if (pool_status.request_escape) fail("pool status shows the escape request tracker free with none free");

    // Free one tracker at a time: a release must reach it, a read not
    for (int t = 0; t < 32; t++) begin
      bit found = 0;
      foreach (completions[i]) begin
        if (completions[i].tracker == t && !found) begin
          completions[i].hold = 0;
          found = 1;
        end
      end
      if (!found) fail($sformatf("tracker %0d holds no memory request", t));
      idle(60);
      if (pool_status.request_normal || !pool_status.request_escape) begin
        fail($sformatf("pool status request normal %b escape %b with tracker %0d alone free, expected 0 1",
                       pool_status.request_normal, pool_status.request_escape, t));
      end
      issue(OP_READ_SHARED, 1, line_at(162, t), VERDICT_POOL_REQ);
      issue(OP_EVICT, 2, line_at(163, t));
      idle(30);
      issue(OP_WRITE_BACK, 9, owned[next_owned++]);
      idle(10);
    end
    release_holds();
    drain();

    // Response pool: with CompAcks held, the 16th read waits and a
    // release still gets its Comp from the escape entry
    hold_acks = 1;
    for (int i = 0; i < 16; i++) issue(OP_READ_SHARED, 12, line_at(170 + i, 4));
    idle(120);
    ticket = send(OP_EVICT, 3, line_at(190, 4));
    idle(60);
    if (!comp_seen(line_at(190, 4), 3, ticket)) fail("Evict got no Comp while the normal response entries were busy");
    ticket = send(OP_WRITE_BACK, 9, owned[next_owned++]);
    idle(80);
    if (!comp_seen(owned[next_owned - 1], 9, ticket)) fail("WriteBack got no Comp while the normal response entries were busy");
    release_holds();
    drain();

    // Forward pool: 15 forwards to sharers fill the normal entries
    for (int i = 0; i < 17; i++) make_shared(line_at(192 + i, 5), '{1, 2});
    make_unique(line_at(210, 5), 3);
    make_unique(line_at(211, 5), 3);
    make_unique(line_at(212, 5), 3);
    hold_snoops = 1;
    for (int i = 0; i < 15; i++) issue(OP_READ_UNIQUE, 4, line_at(192 + i, 5));
    idle(30);
    issue(OP_READ_UNIQUE, 4, line_at(207, 5), VERDICT_POOL_FWD);
    issue(OP_READ_SHARED, 4, line_at(210, 5));
    idle(30);
    issue(OP_READ_SHARED, 5, line_at(211, 5), VERDICT_POOL_FWD);
    idle(30);
    release_holds();
    drain();
    issue(OP_READ_SHARED, 5, line_at(212, 5));
    drain();

    // A release that takes no way waits in a tracker beside lines of its
    // set while the read misses there choose victims
    fill_set(230, 40);
    credit_hold[RSP] = 1;
    for (int i = 0; i < 20; i++) void'(send(OP_READ_SHARED, 14, line_at(232 + i % 16, 50 + i)));
    idle(150);
    for (int i = 0; i < 14; i++) void'(send(OP_EVICT, 15, line_at(230, 60 + i)));
    idle(40);
    for (int i = 0; i < 5; i++) void'(send(OP_READ_SHARED, 16, line_at(230, 80 + i)));
    idle(80);
    release_holds();
    drain();
  endtask

  // ------------------------------------------------------------------
  // Every tracker and response entry as a holder
  // ------------------------------------------------------------------
  task automatic release_acks(input int agent);
    foreach (messages[i]) begin
      if (!messages[i].snoop && messages[i].agent == agent) messages[i].hold = 0;
    end
  endtask

  task automatic release_tracker(input int tracker);
    foreach (completions[i]) begin
      if (completions[i].tracker == tracker && completions[i].hold) begin
        completions[i].hold = 0;
        return;
      end
    end
    fail($sformatf("tracker %0d holds no memory request", tracker));
  endtask

  task automatic test_holders();
    bit [33:0] owned = line_at(250, 77);
    int        tag   = 500;

    for (int k = 0; k < 30; k++) fill_set(100 + k, tag);
    make_unique(owned, 9);

    // Step k: a CleanUnique forwards from tracker k and then holds its way
    // in a response entry while a read of the set picks the next victim.
    // The read stays in tracker k, and its victim line must be refused.
    hold_ack_agent   = 1;
    hold_completions = 1;
    for (int k = 0; k < 30; k++) begin
      int        set  = 100 + k;
      int        held = (u_model.last_replaced + 1) % WAYS;
      bit [33:0] previous [WAYS];
      int        ticket;

      issue(OP_CLEAN_UNIQUE, 1, u_model.dir_line[set][held]);
      idle(30);
      for (int w = 0; w < WAYS; w++) previous[w] = u_model.dir_line[set][w];
      issue(OP_READ_SHARED, 8, line_at(set, tag + 100 + k));
      idle(10);
      for (int w = 0; w < WAYS; w++) begin
        if (u_model.dir_line[set][w] != previous[w]) begin
          if (w == held) fail($sformatf("way %0d of set %0d replaced while its CompAck is due", w, set));
          ticket = send(OP_READ_SHARED, 9, previous[w]);
          expect_verdict(ticket, VERDICT_LINE);
        end
      end
      idle(20);
      if (k % 15 == 14) release_acks(1);
    end
    release_acks(1);
    hold_ack_agent = -1;

    // Fill the last two trackers
    issue(OP_READ_SHARED, 8, line_at(251, 1));
    issue(OP_WRITE_BACK, 9, owned);
    idle(30);

    // Free the trackers in pairs and use both in back-to-back requests,
    // the read first, so that the release gets the higher one
    release_tracker(0);
    for (int t = 1; t < 32; t++) begin
      int ticket;
      release_tracker(t);
      idle(40);
      ticket = send(OP_READ_SHARED, 10, line_at(200 + t, 2));
      void'(send(OP_EVICT, 11, line_at(232 + t % 16, 3 + t)));
      expect_verdict(ticket, VERDICT_ACCEPT);
      expect_verdict(ticket + 1, VERDICT_ACCEPT);
      idle(20);
    end
    release_holds();
    drain();

    // A release that misses waits in a middle tracker for the escape
    // response entry while reads of its set choose victims
    for (int round = 0; round < 2; round++) begin
      int set     = 140 + round;
      int fillers = 6 + 7 * round;
      fill_set(set, tag);
      tag += 8;
      hold_acks = 1;
      for (int i = 0; i < 15; i++) issue(OP_READ_SHARED, 12, line_at(160 + i, tag + i));
      idle(40);
      credit_hold[RSP] = 1;
      for (int i = 0; i < 5; i++) issue(OP_EVICT, 13, line_at(180 + i, tag + i));
      idle(40);
      for (int i = 0; i < fillers; i++) issue(OP_READ_SHARED, 14, line_at(190 + i, tag + i));
      idle(40);
      issue(OP_EVICT, 15, line_at(set, tag + 20));
      issue(OP_READ_SHARED, 14, line_at(200, tag));
      idle(10);
      for (int i = 0; i < WAYS; i++) begin
        issue(OP_READ_SHARED, 16, line_at(set, tag + 30 + i));
        idle(20);
      end
      issue(OP_READ_SHARED, 17, line_at(set, tag + 40), VERDICT_LINE);
      idle(20);
      release_holds();
      drain();
      tag += 40;
    end
  endtask

  // ------------------------------------------------------------------
  // Every forward entry for a clean owner
  // ------------------------------------------------------------------
  task automatic test_forwards();
    bit [33:0] shared [$];
    bit [33:0] owned [$];

    dirty_mode = 0;
    for (int i = 0; i < 15; i++) begin
      shared.push_back(line_at(150 + i, 700));
      make_shared(shared[i], '{1, 2});
    end
    for (int i = 0; i < 16; i++) begin
      owned.push_back(line_at(170 + i, 710));
      make_unique(owned[i], 3);
    end
    for (int w = 0; w < WAYS; w++) make_unique(line_at(190, 720 + w), 20 + w);

    // Step j: entries below j wait for held SnpInv responses
    for (int j = 0; j < 16; j++) begin
      if (j == 15) begin
        issue(OP_READ_SHARED, 9, line_at(190, 730));
        idle(40);
      end
      issue(OP_READ_SHARED, 5, owned[j]);
      idle(40);
      if (j < 15) begin
        hold_snoops = 1;
        issue(OP_READ_UNIQUE, 4, shared[j]);
        idle(20);
        hold_snoops = 0;
      end
    end
    release_holds();
    drain();
    dirty_mode = 2;
  endtask

  // ------------------------------------------------------------------
  // Random traffic, as the top would send it
  // ------------------------------------------------------------------
  bit [33:0] random_lines [$];
  int        random_agents [$];
  bit        line_busy [bit [38:0]];

  function automatic bit [38:0] pair(input int agent, input bit [33:0] line);
    return {5'(agent), line};
  endfunction

  task automatic random_traffic(input int requests, input int rate, input int gap_low, input int gap_high);
    int made = 0;
    int read_window [2] = '{2, 4};
    int backoff [2] = '{0, 0};
    int stop = cycle + requests * 40 + 4000;
    bit offer;

    while (made < requests || refused[0].size() > 0 || refused[1].size() > 0) begin
      @(negedge clk);
      if (cycle > stop) begin
        fail("random traffic did not finish");
        return;
      end

      // Free the lines whose Comp was seen
      while (comp_log.size() > 0) begin
        response_t r = comp_log.pop_front();
        foreach (ticket_request[t]) begin
          if (ticket_request[t].txn_id == r.txn_id && ticket_request[t].agent == r.agent) begin
            line_busy.delete(pair(int'(r.agent), ticket_request[t].line));
          end
        end
      end

      // Send refused requests again once their class has no verdict due
      for (int c = 0; c < 2; c++) begin
        if (refused[c].size() > 0 && in_flight[c] == 0 && !pending_class(c)) begin
          if (backoff[c] == 0) backoff[c] = cycle + between(2, 12);
          if (cycle >= backoff[c]) begin
            int tickets [$] = refused[c];
            refused[c].delete();
            foreach (tickets[i]) void'(resend(tickets[i]));
            backoff[c] = 0;
          end
        end
      end

      // New request. Draws stay out of && and ?: operands, because some
      // builds of the simulator evaluate those eagerly, which moves every
      // later draw.
      offer = 0;
      if (made < requests) offer = between(0, 99) < rate;
      if (offer && send_queue.size() < 2) begin
        bit [2:0]  op;
        int        agent;
        bit [33:0] line;
        int        pick = between(0, 99);
        op    = pick < 30 ? OP_READ_SHARED : pick < 50 ? OP_READ_UNIQUE : pick < 62 ? OP_CLEAN_UNIQUE :
                pick < 82 ? OP_WRITE_BACK : OP_EVICT;
        line  = random_lines[between(0, random_lines.size() - 1)];
        agent = random_agents[between(0, random_agents.size() - 1)];
        if (release_op(op) || op == OP_CLEAN_UNIQUE) begin
          int set = int'(set_of(line));
          for (int w = 0; w < WAYS; w++) begin
            if (u_model.dir_line[set][w] == line && u_model.dir_state[set][w] == STATE_UNIQUE) begin
              if (between(0, 1)) agent = int'(u_model.dir_owner[set][w]);
            end
            if (u_model.dir_line[set][w] == line && u_model.dir_state[set][w] == STATE_SHARED) begin
              if (between(0, 1)) begin
                for (int a = 0; a < AGENTS; a++) if (u_model.dir_sharers[set][w][a]) agent = a;
              end
            end
          end
        end
        if (!line_busy.exists(pair(agent, line)) && in_flight[release_op(op)] < read_window[release_op(op)] &&
            refused[release_op(op)].size() == 0) begin
          line_busy[pair(agent, line)] = 1;
          request_gap = between(gap_low, gap_high);
          void'(send(op, agent, line));
          made++;
        end
      end
    end
  endtask

  function automatic bit pending_class(input int c);
    foreach (send_queue[i]) begin
      if (release_op(send_queue[i].r.opcode) == c) return 1;
    end
    return 0;
  endfunction

  task automatic pick_random_lines(input int sets, input int tags, input int agents);
    int set_list [$];
    random_lines.delete();
    random_agents.delete();
    for (int s = 0; s < sets; s++) set_list.push_back(between(0, SETS - 1));
    foreach (set_list[s]) begin
      for (int t = 0; t < tags; t++) random_lines.push_back(line_at(set_list[s], between(0, 4000)));
    end
    random_agents.push_back(26);
    for (int a = 1; a < agents; a++) random_agents.push_back(between(0, AGENTS - 1));
  endtask

  task automatic test_random();
    for (int round = 0; round < 4; round++) begin
      pick_random_lines(2 + round, 6, 4 + 3 * round);
      memory_min = 2;
      memory_max = 10 + 30 * (round % 2);
      snoop_max  = 6 + 20 * (round / 2);
      ack_max    = 6 + 25 * round;
      dirty_mode = 2;
      for (int c = 0; c < 3; c++) credit_delay[c] = between(1, 3 + 4 * round);
      random_traffic(150, 30 + 15 * round, 0, 3);
      drain(8000);
    end
  endtask

  // ------------------------------------------------------------------
  // Spacing of requests and credit stalls
  // ------------------------------------------------------------------
  task automatic test_spacing();
    for (int gap = 0; gap < 4; gap++) begin
      for (int stalled = -1; stalled < 3; stalled++) begin
        pick_random_lines(6, 3, 8);
        for (int c = 0; c < 3; c++) credit_delay[c] = c == stalled ? 30 : 1;
        memory_min = 2;
        memory_max = 12;
        random_traffic(30, 100, gap, gap);
        drain(6000);
      end
    end
    for (int c = 0; c < 3; c++) credit_delay[c] = 1;
  endtask

  // ------------------------------------------------------------------
  // Reset in mid-traffic and directory clear
  // ------------------------------------------------------------------
  task automatic probe_lines(input bit [33:0] lines [$]);
    foreach (lines[i]) void'(send(OP_READ_UNIQUE, 30, lines[i]));
    drain(8000);
  endtask

  task automatic test_reset();
    bit [33:0] touched [$];

    // Shared and owned lines across many sets, then reset with traffic open
    for (int set = 0; set < SETS; set += 3) begin
      touched.push_back(line_at(set, 5));
      void'(send(set % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, set % AGENTS, line_at(set, 5)));
    end
    drain(8000);
    pick_random_lines(3, 6, 8);
    fork
      random_traffic(200, 60, 0, 2);
      idle(300);
    join_any
    disable fork;
    reset_slice(5);
    line_busy.delete();
    probe_lines(touched);

    // Reset again during the directory clear
    foreach (touched[i]) void'(send(OP_READ_SHARED, 3, touched[i]));
    drain(8000);
    reset_slice(3, 0);
    idle(100);
    reset_slice(2);
    probe_lines(touched);
    pick_random_lines(2, 6, 6);
    random_traffic(100, 50, 0, 3);
    drain(8000);
  endtask

  // ------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------
  // The second of three runs reads bit 5 of word 141 in way 2 as 0
  localparam int FAULTY_RUN = 1;
  localparam int FAULTY_WAY = 2;

  task automatic test_bist();
    bit [33:0]  touched [$];
    int         start;
    int         stop;
    logic [3:0] expected;

    if (bist_done) fail("bist_done high before any BIST");
    for (int set = 0; set < SETS; set += 5) begin
      touched.push_back(line_at(set, 9));
      void'(send(OP_READ_SHARED, (set + 3) % AGENTS, line_at(set, 9)));
    end
    drain(8000);

    for (int run = 0; run < 3; run++) begin
      @(negedge clk);
      expected = '0;
      if (run == FAULTY_RUN) begin
        expected = 4'(1 << FAULTY_WAY);
        fakeram_256x64_faults::stuck_bit        = 5;
        fakeram_256x64_faults::stuck_value      = 0;
        fakeram_256x64_faults::stuck_address    = 141;
        fakeram_256x64_faults::instance_pattern = $sformatf("u_dir_pipe*g_way[%0d]", FAULTY_WAY);
      end
      checking  = 0;
      test_mode = 1;
      bist_request = 1;
      start = cycle;
      stop  = cycle + 4000;
      while (bist_done && cycle < start + 8) @(negedge clk);
      if (bist_done) fail("bist_done stays high after a new start");
      while (!bist_done) begin
        @(negedge clk);
        if ((bist_fail & ~expected) != 0) fail($sformatf("bist_fail %04b before bist_done", bist_fail));
        if (cycle > stop) begin
          fail("BIST did not finish");
          break;
        end
      end
      $display("BIST run %0d finished after %0d cycles with bist_fail %04b", run, cycle - start, bist_fail);
      if (cycle - start < 2560 || cycle - start > 2700) begin
        fail($sformatf("BIST took %0d cycles, March C- on 256 words takes 2560", cycle - start));
      end
      for (int i = 0; i < 50; i++) begin
        @(negedge clk);
        if (!bist_done || bist_fail != expected) begin
          fail($sformatf("after BIST done %0b fail %04b, expected fail %04b", bist_done, bist_fail, expected));
        end
      end
      fakeram_256x64_faults::instance_pattern = "";
      fakeram_256x64_faults::stuck_bit        = -1;
      fakeram_256x64_faults::stuck_address    = -1;
    end

    test_mode = 0;
    reset_slice(4);
    checking = 1;
    if (bist_done) fail("bist_done stays high after reset");
    probe_lines(touched);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    rst = 1'b1;
    idle(8);
    if (bist_done) fail("bist_done high in reset");
    rst = 1'b0;
    reset_slice(4);

    case (test_name)
      "outcomes": test_outcomes();
      "victims":  test_victims();
      "refusals": test_refusals();
      "pools":    test_pools();
      "holders":  test_holders();
      "forwards": test_forwards();
      "spacing":  test_spacing();
      "random":   test_random();
      "reset":    test_reset();
      "bist":     test_bist();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    drain(8000);
    if (request_credits != 4) fail($sformatf("%0d request credits at the end, expected 4", request_credits));
    if (bist_done || bist_fail != 0) fail("BIST outputs active without BIST");
    idle(20);
    $display("%0d requests accepted in %0d cycles", model_accepted, cycle);
    if (error_total == 0 && model_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_total + model_errors);
    end
    $finish;
  end

endmodule

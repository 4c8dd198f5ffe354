// =====================================================================
// ha_ref_model.sv: reference model and checker of the block's ports
// =====================================================================

module ha_ref_model
  import ha_pkg::*;
  import tb_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 reg_clk,
  input logic                 reg_rst_n,
  input logic                 test_mode,
  input logic                 mesh_req_in_valid,
  input logic [FLIT_BITS-1:0] mesh_req_in_flit,
  input logic                 mesh_req_in_credit,
  input logic                 mesh_rsp_in_valid,
  input logic [FLIT_BITS-1:0] mesh_rsp_in_flit,
  input logic                 mesh_rsp_in_credit,
  input logic                 mesh_fwd_out_valid,
  input logic [FLIT_BITS-1:0] mesh_fwd_out_flit,
  input logic                 mesh_rsp_out_valid,
  input logic [FLIT_BITS-1:0] mesh_rsp_out_flit,
  input logic                 mc_req_valid,
  input logic                 mc_req_ready,
  input logic [95:0]          mc_req_data,
  input logic                 mc_cpl_valid,
  input logic                 mc_cpl_ready,
  input logic [31:0]          mc_cpl_data,
  input logic                 reg_req,
  input logic                 reg_ack,
  input logic                 reg_write,
  input logic [11:0]          reg_addr,
  input logic [31:0]          reg_wdata,
  input logic                 reg_err
);

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Transactions and lines
  // ------------------------------------------------------------------
  class Transaction;
    bit                   victim;
    logic [4:0]           agent;
    logic [3:0]           opcode;
    logic [11:0]          txn_id;
    logic [3:0]           world;
    logic [LINE_BITS-1:0] line;
    longint unsigned      arrival;
    bit                   started;
    string                row;

    // Expected messages
    bit [31:0]            forward_targets;
    bit [31:0]            forward_waiting;
    logic [3:0]           forward_opcode;
    bit                   owner_forward;
    logic [4:0]           owner;
    bit                   owner_answered;
    bit                   owner_dirty;
    bit                   write_back;
    bit                   write_sent;
    bit                   write_done;
    bit                   read_needed;
    bit                   read_sent;
    bit                   read_done;
    logic [1:0]           comp_state;
    bit                   ack_needed;
    bit                   comp_sent;
    bit [31:0]            forwards_sent;

    // Started by a forward that a victim of the line would also send, and the state before it
    bit                   guessed;
    logic [1:0]           before_state;
    bit [31:0]            before_sharers;
    logic [4:0]           before_owner;

    // Directory after the transaction
    logic [1:0]           final_state;
    bit [31:0]            final_sharers;
    logic [4:0]           final_owner;
  endclass

  class LineRecord;
    logic [1:0]  state;
    bit [31:0]   sharers;
    logic [4:0]  owner;
    Transaction  queue[$];
    Transaction  active;
    int          writes_outstanding;
    bit [31:0]   view_unique;
    bit [31:0]   view_shared;
  endclass

  typedef struct packed {
    logic [4:0]           agent;
    logic [11:0]          txn_id;
    logic [3:0]           world;
    logic [39:0]          address;
  } error_t;

  // ------------------------------------------------------------------
  // Model state
  // ------------------------------------------------------------------
  LineRecord       lines[bit [LINE_BITS-1:0]];
  Transaction      by_txn[bit [16:0]];
  Transaction      forward_map[bit [16:0]];
  Transaction      ack_map[bit [16:0]];
  Transaction      memory_map[bit [11:0]];
  bit              memory_write[bit [11:0]];
  error_t          expected_errors[bit [16:0]];
  int              set_count[bit [9:0]];
  int              row_count[string];

  logic [27:0]     region_base[8];
  logic [27:0]     region_limit[8];
  logic [31:0]     region_mask[8];
  bit              region_enable[8];
  logic [4:0]      home_node      = '0;
  bit              locked         = 1'b0;

  longint unsigned cycle          = 0;
  bit              reset_seen     = 1'b0;
  int unsigned     reset_cycles   = 0;
  bit              credits_back   = 1'b0;
  bit              was_running    = 1'b0;
  longint unsigned release_cycle  = 0;
  int unsigned     denied_count   = 0;
  int unsigned     malformed      = 0;
  int unsigned     accepted       = 0;
  int unsigned     completed      = 0;
  int unsigned     victims        = 0;
  int unsigned     max_latency    = 0;
  int unsigned     latency_count  = 0;
  int unsigned     slice_reads[SLICES];
  bit              read_sets[bit [9:0]];
  bit              previous_stall = 1'b0;
  logic [95:0]     previous_data  = '0;
  bit              previous_ack   = 1'b0;

  initial begin
    clear_registers();
    foreach (slice_reads[i]) begin
      slice_reads[i] = 0;
    end
  end

  function automatic void clear_registers();
    for (int r = 0; r < 8; r++) begin
      region_base[r]   = '0;
      region_limit[r]  = '0;
      region_mask[r]   = '0;
      region_enable[r] = 1'b0;
    end
    home_node    = '0;
    locked       = 1'b0;
    denied_count = 0;
  endfunction

  function automatic void clear_traffic();
    lines.delete();
    by_txn.delete();
    forward_map.delete();
    ack_map.delete();
    memory_map.delete();
    memory_write.delete();
    expected_errors.delete();
    set_count.delete();
  endfunction

  // ------------------------------------------------------------------
  // Permission table
  // ------------------------------------------------------------------
  function automatic bit permitted(input logic [3:0] world, input logic [3:0] opcode,
                                   input logic [39:0] address);
    bit needs_write = (opcode == MESH_READ_UNIQUE || opcode == MESH_CLEAN_UNIQUE
                       || opcode == MESH_WRITE_BACK);
    for (int r = 0; r < 8; r++) begin
      if (region_enable[r] && region_base[r] <= address[39:12] && address[39:12] <= region_limit[r]) begin
        if (needs_write ? region_mask[r][16 + int'(world)] : region_mask[r][int'(world)]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Register writes take effect when acknowledged without an error
  always @(posedge reg_clk) begin
    int region;
    if (reg_rst_n === 1'b1 && reg_req === 1'b1 && reg_ack === 1'b1 && !previous_ack
        && reg_write === 1'b1 && reg_err === 1'b0) begin
      region = (int'(reg_addr[7:0]) >> 4) & 7;
      if ({reg_addr[11:2], 2'b00} == REG_CONTROL) begin
        home_node = reg_wdata[4:0];
      end else if ({reg_addr[11:2], 2'b00} == REG_LOCK) begin
        locked = locked | reg_wdata[0];
      end else if (reg_addr[11:8] == 4'h1 && reg_addr[7] == 1'b0) begin
        case (reg_addr[3:2])
          2'd0: region_base[region]   = reg_wdata[27:0];
          2'd1: region_limit[region]  = reg_wdata[27:0];
          2'd2: region_mask[region]   = reg_wdata;
          2'd3: region_enable[region] = reg_wdata[0];
        endcase
      end
    end
    previous_ack <= (reg_ack === 1'b1);
  end

  // ------------------------------------------------------------------
  // Outcome of a request
  // ------------------------------------------------------------------
  function automatic LineRecord line_record(input logic [LINE_BITS-1:0] line);
    if (!lines.exists(line)) begin
      lines[line]       = new();
      lines[line].state = STATE_INVALID;
    end
    return lines[line];
  endfunction

  function automatic bit [9:0] set_key(input logic [LINE_BITS-1:0] line);
    return {slice_of(line), set_of(line)};
  endfunction

  function automatic void predict(LineRecord record, Transaction t);
    bit [31:0] me     = 32'd1 << t.agent;
    bit        sharer = record.state == STATE_SHARED && (record.sharers & me) != 0;
    bit        owner  = record.state == STATE_UNIQUE && record.owner == t.agent;
    bit        other  = record.state == STATE_UNIQUE && record.owner != t.agent;
    string     state_name;

    state_name = record.state == STATE_INVALID ? "Invalid" :
                 sharer ? "Shared, requester a sharer" :
                 record.state == STATE_SHARED ? "Shared, requester not a sharer" :
                 owner ? "Unique, requester the owner" : "Unique, another owner";
    t.row             = {request_name(t.opcode), " on ", state_name};
    t.forward_targets = '0;
    t.forward_waiting = '0;
    t.forward_opcode  = '0;
    t.owner_forward   = 1'b0;
    t.owner           = record.owner;
    t.write_back      = 1'b0;
    t.read_needed     = 1'b0;
    t.ack_needed      = 1'b1;
    t.final_state     = record.state;
    t.final_sharers   = record.sharers;
    t.final_owner     = record.owner;

    case (t.opcode)
      MESH_READ_SHARED: begin
        t.comp_state    = STATE_SHARED;
        t.read_needed   = 1'b1;
        t.final_state   = STATE_SHARED;
        if (other) begin
          t.owner_forward   = 1'b1;
          t.forward_opcode  = MESH_SNP_TO_SHARED;
          t.forward_targets = 32'd1 << record.owner;
          t.final_sharers   = me | (32'd1 << record.owner);
        end else if (owner) begin
          t.final_sharers   = me;
        end else begin
          t.final_sharers   = (record.state == STATE_SHARED ? record.sharers : 32'd0) | me;
        end
      end
      MESH_READ_UNIQUE, MESH_CLEAN_UNIQUE: begin
        t.comp_state  = STATE_UNIQUE;
        t.final_state = STATE_UNIQUE;
        t.final_owner = t.agent;
        t.read_needed = !(t.opcode == MESH_CLEAN_UNIQUE && sharer);
        if (record.state == STATE_SHARED) begin
          t.forward_opcode  = MESH_SNP_INV;
          t.forward_targets = record.sharers & ~me;
        end else if (other) begin
          t.owner_forward   = 1'b1;
          t.forward_opcode  = MESH_SNP_TO_INVALID;
          t.forward_targets = 32'd1 << record.owner;
        end
      end
      MESH_WRITE_BACK, MESH_EVICT: begin
        t.comp_state = STATE_INVALID;
        t.ack_needed = 1'b0;
        if (owner) begin
          t.write_back  = (t.opcode == MESH_WRITE_BACK);
          t.final_state = STATE_INVALID;
        end else if (sharer) begin
          t.final_sharers = record.sharers & ~me;
          t.final_state   = t.final_sharers == 0 ? STATE_INVALID : STATE_SHARED;
        end
      end
      default: begin
      end
    endcase
    if (t.final_state == STATE_INVALID) begin
      t.final_sharers = '0;
    end
  endfunction

  // The directory takes its final state when the lookup is done, so the way is counted then
  function automatic void start(LineRecord record, Transaction t);
    bit [9:0] key = set_key(t.line);
    if (!set_count.exists(key)) begin
      set_count[key] = 0;
    end
    if (record.state == STATE_INVALID && t.final_state != STATE_INVALID) begin
      if (set_count[key] >= WAYS) begin
        take_back_guess(key);
      end
      if (set_count[key] >= WAYS) begin
        fail($sformatf("%s line 0x%09h from agent %0d: miss into a full set without a victim",
                       request_name(t.opcode), t.line, t.agent));
      end
      set_count[key]++;
    end else if (record.state != STATE_INVALID && t.final_state == STATE_INVALID) begin
      set_count[key]--;
    end
    record.state   = t.final_state;
    record.sharers = t.final_state == STATE_SHARED ? t.final_sharers : 32'd0;
    record.owner   = t.final_owner;
    record.active  = t;
    t.started      = 1'b1;
    if (row_count.exists(t.row)) begin
      row_count[t.row]++;
    end else begin
      row_count[t.row] = 1;
    end
  endfunction

  function automatic Transaction start_victim(LineRecord record, input logic [LINE_BITS-1:0] line);
    Transaction t = new();
    bit [9:0]   key = set_key(line);
    t.victim        = 1'b1;
    t.line          = line;
    t.started       = 1'b1;
    t.owner         = record.owner;
    t.row           = "victim";
    if (record.state == STATE_SHARED) begin
      t.forward_opcode  = MESH_SNP_INV;
      t.forward_targets = record.sharers;
    end else if (record.state == STATE_UNIQUE) begin
      t.owner_forward   = 1'b1;
      t.forward_opcode  = MESH_SNP_TO_INVALID;
      t.forward_targets = 32'd1 << record.owner;
    end else begin
      fail($sformatf("forward for line 0x%09h, which is not in the directory", line));
    end
    if (record.state != STATE_INVALID) begin
      set_count[key]--;
    end
    record.state   = STATE_INVALID;
    record.sharers = '0;
    record.active  = t;
    victims++;
    return t;
  endfunction

  function automatic void finish_victim(LineRecord record, Transaction t);
    if (t.forward_targets == 0 && t.forward_waiting == 0
        && (!t.owner_dirty || t.write_sent)) begin
      record.active = null;
    end
  endfunction

  // A read that a forward seemed to start was the victim of another line's miss. The read goes
  // back to the queue, and the victim takes over the forwards and any MemWrite sent.
  function automatic Transaction reattribute(LineRecord record);
    Transaction t = record.active;
    Transaction v;
    record.state   = t.before_state;
    record.sharers = t.before_sharers;
    record.owner   = t.before_owner;
    row_count[t.row]--;
    v = start_victim(record, t.line);
    v.forward_targets &= ~t.forwards_sent;
    v.forward_waiting  = t.forward_waiting;
    v.forwards_sent    = t.forwards_sent;
    v.owner_answered   = t.owner_answered;
    v.owner_dirty      = t.owner_dirty;
    v.write_sent       = t.write_sent;
    v.write_done       = t.write_done;
    foreach (forward_map[key]) begin
      if (forward_map[key] == t) begin
        forward_map[key] = v;
      end
    end
    foreach (memory_map[key]) begin
      if (memory_map[key] == t) begin
        memory_map[key] = v;
      end
    end
    t.started         = 1'b0;
    t.guessed         = 1'b0;
    t.forward_waiting = '0;
    t.forwards_sent   = '0;
    t.owner_answered  = 1'b0;
    t.owner_dirty     = 1'b0;
    t.write_sent      = 1'b0;
    t.write_done      = 1'b0;
    finish_victim(record, v);
    return v;
  endfunction

  function automatic bit can_take_back(Transaction t);
    return t != null && t.guessed && !t.read_sent && !t.comp_sent;
  endfunction

  // A miss into a full set shows that a guessed read in that set was a victim
  function automatic void take_back_guess(input bit [9:0] key);
    foreach (lines[line]) begin
      if (set_key(line) == key && can_take_back(lines[line].active)) begin
        void'(reattribute(lines[line]));
        return;
      end
    end
  endfunction

  function automatic void finish(LineRecord record, Transaction t);
    if (record.queue.size() == 0 || record.queue[0] != t) begin
      fail($sformatf("line 0x%09h: transaction ends out of order", t.line));
    end else begin
      void'(record.queue.pop_front());
    end
    record.active = null;
    completed++;
  endfunction

  // Event kinds that can start a request
  localparam int EVENT_FORWARD   = 0;
  localparam int EVENT_MEM_WRITE = 1;
  localparam int EVENT_MEM_READ  = 2;

  function automatic bit starts_with(Transaction t, input int kind, input logic [4:0] agent,
                                     input logic [3:0] opcode);
    case (kind)
      EVENT_FORWARD:   return t.forward_targets[agent] && t.forward_opcode == opcode;
      EVENT_MEM_WRITE: return t.write_back && t.agent == agent;
      default:         return t.read_needed && !t.owner_forward && t.agent == agent;
    endcase
  endfunction

  function automatic bit is_release(Transaction t);
    return t.opcode == MESH_WRITE_BACK || t.opcode == MESH_EVICT;
  endfunction

  // Two reads or two releases of one line keep check order, a read and a release do not
  function automatic void move_to_front(LineRecord record, Transaction t);
    foreach (record.queue[i]) begin
      if (record.queue[i] == t) begin
        for (int j = 0; j < i; j++) begin
          if (is_release(record.queue[j]) == is_release(t)) begin
            fail($sformatf("%s of line 0x%09h from agent %0d served ahead of %s from agent %0d, earlier in check order",
                           request_name(t.opcode), t.line, t.agent, request_name(record.queue[j].opcode),
                           record.queue[j].agent));
            break;
          end
        end
        if (i > 0) begin
          record.queue.delete(i);
          record.queue.push_front(t);
        end
        break;
      end
    end
    predict(record, t);
  endfunction

  // Oldest queued request of one class
  function automatic Transaction class_head(LineRecord record, input bit of_releases);
    foreach (record.queue[i]) begin
      if (is_release(record.queue[i]) == of_releases) begin
        return record.queue[i];
      end
    end
    return null;
  endfunction

  // The active transaction of a line, or else the oldest queued read or release that the event
  // starts. Only a read starts with a forward or a MemRead, and only a release with a MemWrite.
  function automatic Transaction candidate(LineRecord record, input int kind, input logic [4:0] agent,
                                           input logic [3:0] opcode, input bit victim_possible);
    Transaction head;
    if (record.active != null) begin
      return record.active;
    end
    if (record.queue.size() == 0) begin
      return null;
    end
    head = class_head(record, kind == EVENT_MEM_WRITE);
    if (head != null) begin
      predict(record, head);
      if (starts_with(head, kind, agent, opcode)) begin
        move_to_front(record, head);
        return head;
      end
    end
    if (victim_possible) begin
      return null;
    end
    for (int i = 0; i < record.queue.size(); i++) begin
      predict(record, record.queue[i]);
      if (starts_with(record.queue[i], kind, agent, opcode)) begin
        Transaction t = record.queue[i];
        move_to_front(record, t);
        return t;
      end
    end
    return record.queue[0];
  endfunction

  function automatic void note_latency(Transaction t);
    int unsigned latency = int'(cycle - t.arrival);
    latency_count++;
    if (latency > max_latency) begin
      max_latency = latency;
    end
  endfunction

  // ------------------------------------------------------------------
  // Response out: Comp and Err
  // ------------------------------------------------------------------

  // A grant that takes a CompAck holds a normal response entry of its slice
  // until the CompAck, since the escape entry serves only Comps without one.
  function automatic void check_grant_entry(input logic [11:0] tag, input logic [4:0] agent);
    int waiting = 0;
    foreach (ack_map[key]) begin
      if (key[16:5] == tag) begin
        fail($sformatf("Comp to agent %0d repeats home_tag 0x%03h of a grant to agent %0d still in flight",
                       agent, tag, key[4:0]));
      end
      if (key[6:5] == tag[1:0]) begin
        waiting++;
      end
    end
    if (waiting >= RESPONSE_ENTRIES - 1) begin
      fail($sformatf("Comp to agent %0d is grant %0d awaiting CompAck in slice %0d, beyond the normal response entries",
                     agent, waiting + 1, tag[1:0]));
    end
  endfunction

  function automatic void response_out(input logic [FLIT_BITS-1:0] flit);
    logic [4:0]  agent = flit_target(flit);
    logic [11:0] txn   = flit_txn(flit);
    bit [16:0]   key   = {agent, txn};
    logic [11:0] tag   = flit_home_tag(flit);
    Transaction  t;
    LineRecord   record;
    error_t      denied;

    if (flit_source(flit) !== home_node || flit[127:84] !== '0) begin
      fail($sformatf("response to agent %0d: source %0d or reserved bits wrong", agent, flit_source(flit)));
    end

    if (flit_opcode(flit) == MESH_ERR) begin
      if (!expected_errors.exists(key)) begin
        fail($sformatf("Err to agent %0d txn_id 0x%03h, which expects no Err", agent, txn));
        return;
      end
      denied = expected_errors[key];
      expected_errors.delete(key);
      if (flit_world(flit) !== denied.world || flit_address(flit) !== denied.address) begin
        fail($sformatf("Err to agent %0d: world %0d address 0x%010h, expected world %0d address 0x%010h",
                       agent, flit_world(flit), flit_address(flit), denied.world, denied.address));
      end
      return;
    end

    if (flit_opcode(flit) != MESH_COMP) begin
      fail($sformatf("response opcode %0d to agent %0d", flit_opcode(flit), agent));
      return;
    end
    if (!by_txn.exists(key)) begin
      fail($sformatf("Comp to agent %0d txn_id 0x%03h, which expects no Comp", agent, txn));
      return;
    end
    t      = by_txn[key];
    record = lines[t.line];
    by_txn.delete(key);

    // A Comp for another request shows that the guessed read on the line was a victim
    if (record.active != t && can_take_back(record.active)) begin
      void'(reattribute(record));
    end
    if (record.active == null) begin
      move_to_front(record, t);
      start(record, t);
    end else if (record.active != t) begin
      fail($sformatf("Comp for %s of line 0x%09h from agent %0d while %s from agent %0d is in progress",
                     request_name(t.opcode), t.line, agent,
                     record.active.victim ? "a victim" : request_name(record.active.opcode), record.active.agent));
      foreach (record.queue[i]) begin
        if (record.queue[i] == t) begin
          record.queue.delete(i);
          break;
        end
      end
      return;
    end

    if (t.forward_targets != 0 || t.forward_waiting != 0) begin
      fail($sformatf("Comp for %s of line 0x%09h from agent %0d before all forwards were answered",
                     request_name(t.opcode), t.line, agent));
    end
    if ((t.write_back || t.owner_dirty) && !t.write_done) begin
      fail($sformatf("Comp for %s of line 0x%09h from agent %0d without a completed MemWrite",
                     request_name(t.opcode), t.line, agent));
    end
    if (t.read_needed && !t.read_done) begin
      fail($sformatf("Comp for %s of line 0x%09h from agent %0d without a completed MemRead",
                     request_name(t.opcode), t.line, agent));
    end
    if (flit_state(flit) !== t.comp_state) begin
      fail($sformatf("Comp for %s of line 0x%09h from agent %0d: state %0d, expected %0d",
                     request_name(t.opcode), t.line, agent, flit_state(flit), t.comp_state));
    end
    if (flit_world(flit) !== '0 || flit_address(flit) !== '0) begin
      fail($sformatf("Comp to agent %0d carries a world or address", agent));
    end
    if (tag[11:6] !== '0 || tag[1:0] !== slice_of(t.line)) begin
      fail($sformatf("Comp for line 0x%09h: home_tag 0x%03h does not name slice %0d",
                     t.line, tag, slice_of(t.line)));
    end

    // Single writer among the agents
    record.view_unique &= ~(32'd1 << agent);
    record.view_shared &= ~(32'd1 << agent);
    if (t.comp_state == STATE_UNIQUE) begin
      record.view_unique |= 32'd1 << agent;
    end else if (t.comp_state == STATE_SHARED) begin
      record.view_shared |= 32'd1 << agent;
    end
    if ($countones(record.view_unique) > 1 || (record.view_unique != 0 && record.view_shared != 0)) begin
      fail($sformatf("line 0x%09h: unique holders 0x%08h beside sharers 0x%08h",
                     t.line, record.view_unique, record.view_shared));
    end

    t.comp_sent = 1'b1;
    if (t.ack_needed) begin
      if (ack_map.exists({tag, agent})) begin
        fail($sformatf("Comp to agent %0d repeats home_tag 0x%03h of a grant in flight", agent, tag));
      end
      check_grant_entry(tag, agent);
      ack_map[{tag, agent}] = t;
    end else begin
      finish(record, t);
    end
  endfunction

  // ------------------------------------------------------------------
  // Forward out
  // ------------------------------------------------------------------
  function automatic void forward_out(input logic [FLIT_BITS-1:0] flit);
    logic [4:0]           target = flit_target(flit);
    logic [3:0]           opcode = flit_opcode(flit);
    logic [LINE_BITS-1:0] line   = flit_line(flit);
    logic [11:0]          tag    = flit_home_tag(flit);
    LineRecord            record;
    Transaction           t;
    bit                   victim_possible;

    if (flit_source(flit) !== home_node || flit[127:84] !== '0) begin
      fail($sformatf("%s to agent %0d: source %0d or reserved bits wrong", forward_name(opcode), target,
                     flit_source(flit)));
    end
    if (flit_world(flit) !== '0 || flit_txn(flit) !== '0) begin
      fail($sformatf("%s to agent %0d: world %0d or txn_id 0x%03h not zero", forward_name(opcode),
                     target, flit_world(flit), flit_txn(flit)));
    end
    if (tag[11:6] !== '0 || tag[1:0] !== slice_of(line)) begin
      fail($sformatf("%s for line 0x%09h: home_tag 0x%03h does not name slice %0d", forward_name(opcode),
                     line, tag, slice_of(line)));
    end
    if (!lines.exists(line)) begin
      fail($sformatf("%s to agent %0d for line 0x%09h, never requested", forward_name(opcode), target, line));
      return;
    end
    record          = lines[line];
    victim_possible = record.state == STATE_SHARED ? record.sharers[target] && opcode == MESH_SNP_INV :
                      record.state == STATE_UNIQUE && record.owner == target && opcode == MESH_SNP_TO_INVALID;
    t               = candidate(record, EVENT_FORWARD, target, opcode, victim_possible);

    // A forward that the guessed read does not send shows that a victim sent them all
    if (can_take_back(t) && !(t.forward_targets[target] && t.forward_opcode == opcode) && !t.forwards_sent[target]
        && (t.before_state == STATE_SHARED ? t.before_sharers[target] && opcode == MESH_SNP_INV :
            t.before_owner == target && opcode == MESH_SNP_TO_INVALID)) begin
      t = reattribute(record);
    end
    if (t != null && t.started && !(t.forward_targets[target] && t.forward_opcode == opcode)) begin
      fail($sformatf("%s to agent %0d for line 0x%09h not expected by %s from agent %0d",
                     forward_name(opcode), target, line, t.victim ? "a victim" : request_name(t.opcode),
                     t.agent));
      return;
    end
    if (t == null) begin
      t = start_victim(record, line);
    end else if (!t.started) begin
      t.guessed        = victim_possible;
      t.before_state   = record.state;
      t.before_sharers = record.sharers;
      t.before_owner   = record.owner;
      start(record, t);
      note_latency(t);
    end
    if (!(t.forward_targets[target] && t.forward_opcode == opcode)) begin
      fail($sformatf("%s to agent %0d for line 0x%09h not expected", forward_name(opcode), target, line));
      return;
    end
    t.forward_targets[target] = 1'b0;
    t.forward_waiting[target] = 1'b1;
    t.forwards_sent[target]   = 1'b1;
    if (forward_map.exists({tag, target})) begin
      fail($sformatf("%s to agent %0d repeats home_tag 0x%03h of a forward in flight", forward_name(opcode),
                     target, tag));
    end
    forward_map[{tag, target}] = t;
  endfunction

  // ------------------------------------------------------------------
  // Memory request
  // ------------------------------------------------------------------
  function automatic void memory_request(input logic [95:0] data);
    bit                   write = data[1:0] == MEM_WRITE;
    logic [4:0]           agent = data[6:2];
    logic [11:0]          tag   = data[18:7];
    logic [LINE_BITS-1:0] line  = data[52:19];
    string                name  = write ? "MemWrite" : "MemRead";
    LineRecord            record;
    Transaction           t;

    if (data[1] !== 1'b0 || data[95:69] !== '0 || tag[11:7] !== '0 || tag[6:5] !== slice_of(line)) begin
      fail($sformatf("%s of line 0x%09h: opcode, tag 0x%03h or reserved bits wrong", name, line, tag));
    end
    if (memory_map.exists(tag)) begin
      fail($sformatf("%s of line 0x%09h reuses tag 0x%03h of an outstanding request", name, line, tag));
    end
    if (!lines.exists(line)) begin
      fail($sformatf("%s of line 0x%09h, never requested", name, line));
      return;
    end
    record = lines[line];
    t      = candidate(record, write ? EVENT_MEM_WRITE : EVENT_MEM_READ, agent, 4'd0, 1'b0);
    if (t == null) begin
      fail($sformatf("%s(%0d) of line 0x%09h with no transaction on the line", name, agent, line));
      return;
    end
    if (!t.started) begin
      if (write ? !t.write_back : (!t.read_needed || t.owner_forward)) begin
        fail($sformatf("%s(%0d) of line 0x%09h not expected by %s from agent %0d",
                       name, agent, line, request_name(t.opcode), t.agent));
        return;
      end
      start(record, t);
      note_latency(t);
    end

    if (write) begin
      if (t.write_sent) begin
        fail($sformatf("second MemWrite of line 0x%09h", line));
      end else if (t.write_back) begin
        if (agent !== t.agent) begin
          fail($sformatf("MemWrite of line 0x%09h names agent %0d, expected %0d", line, agent, t.agent));
        end
      end else if (!(t.owner_forward && t.owner_answered && t.owner_dirty)) begin
        fail($sformatf("MemWrite(%0d) of line 0x%09h without a dirty owner", agent, line));
      end else if (agent !== t.owner) begin
        fail($sformatf("MemWrite of line 0x%09h names agent %0d, the dirty owner is %0d", line, agent, t.owner));
      end
      t.write_sent = 1'b1;
      record.writes_outstanding++;
      if (t.victim) begin
        finish_victim(record, t);
      end
    end else begin
      if (t.victim || !t.read_needed || t.read_sent) begin
        fail($sformatf("MemRead(%0d) of line 0x%09h not expected", agent, line));
      end
      if (t.owner_forward && !t.owner_answered) begin
        fail($sformatf("MemRead of line 0x%09h before the owner answered", line));
      end
      if (t.owner_dirty && !t.write_sent) begin
        fail($sformatf("MemRead of line 0x%09h before the MemWrite of the dirty owner", line));
      end
      if (record.writes_outstanding > 0) begin
        fail($sformatf("MemRead of line 0x%09h before the completion of its MemWrite", line));
      end
      if (agent !== t.agent || data[56:53] !== t.world || data[68:57] !== t.txn_id) begin
        fail($sformatf("MemRead of line 0x%09h: agent %0d world %0d txn_id 0x%03h, expected %0d %0d 0x%03h",
                       line, agent, data[56:53], data[68:57], t.agent, t.world, t.txn_id));
      end
      t.read_sent = 1'b1;
      slice_reads[tag[6:5]]++;
      read_sets[set_key(line)] = 1'b1;
    end
    memory_map[tag]   = t;
    memory_write[tag] = write;
  endfunction

  function automatic void memory_completion(input logic [11:0] tag);
    Transaction t;
    if (!memory_map.exists(tag)) begin
      fail($sformatf("completion with tag 0x%03h, which is not outstanding", tag));
      return;
    end
    t = memory_map[tag];
    if (memory_write[tag]) begin
      lines[t.line].writes_outstanding--;
      t.write_done = 1'b1;
    end else begin
      t.read_done = 1'b1;
    end
    memory_map.delete(tag);
    memory_write.delete(tag);
  endfunction

  // ------------------------------------------------------------------
  // Response in: CompAck and SnpResp
  // ------------------------------------------------------------------
  function automatic void response_in(input logic [FLIT_BITS-1:0] flit);
    logic [4:0]  agent = flit_source(flit);
    logic [11:0] tag   = flit_home_tag(flit);
    Transaction  t;
    LineRecord   record;

    // Other opcodes are dropped by the block
    if (flit_opcode(flit) != MESH_COMP_ACK && flit_opcode(flit) != MESH_SNP_RESP) begin
      return;
    end

    if (flit_opcode(flit) == MESH_COMP_ACK) begin
      if (!ack_map.exists({tag, agent})) begin
        fail($sformatf("CompAck from agent %0d with home_tag 0x%03h matches no grant", agent, tag));
        return;
      end
      t = ack_map[{tag, agent}];
      ack_map.delete({tag, agent});
      finish(lines[t.line], t);
    end else begin
      if (!forward_map.exists({tag, agent})) begin
        fail($sformatf("SnpResp from agent %0d with home_tag 0x%03h matches no forward", agent, tag));
        return;
      end
      t      = forward_map[{tag, agent}];
      record = lines[t.line];
      forward_map.delete({tag, agent});
      t.forward_waiting[agent] = 1'b0;
      if (t.owner_forward && agent == t.owner) begin
        t.owner_answered = 1'b1;
        t.owner_dirty    = flit_state(flit) == 2'd1;
      end
      record.view_unique &= ~(32'd1 << agent);
      record.view_shared &= ~(32'd1 << agent);
      if (t.forward_opcode == MESH_SNP_TO_SHARED) begin
        record.view_shared |= 32'd1 << agent;
      end
      if (t.victim) begin
        finish_victim(record, t);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Request in
  // ------------------------------------------------------------------
  function automatic void request_in(input logic [FLIT_BITS-1:0] flit);
    logic [4:0]  agent  = flit_source(flit);
    logic [3:0]  opcode = flit_opcode(flit);
    logic [11:0] txn    = flit_txn(flit);
    bit [16:0]   key    = {agent, txn};
    Transaction  t;
    LineRecord   record;
    error_t      denied;

    if (by_txn.exists(key) || expected_errors.exists(key)) begin
      fail($sformatf("bench: agent %0d reuses txn_id 0x%03h", agent, txn));
    end
    if (!is_request_opcode(opcode) || !permitted(flit_world(flit), opcode, flit_address(flit))) begin
      denied.agent   = agent;
      denied.txn_id  = txn;
      denied.world   = flit_world(flit);
      denied.address = flit_address(flit);
      expected_errors[key] = denied;
      if (is_request_opcode(opcode)) begin
        denied_count++;
      end else begin
        malformed++;
      end
      return;
    end

    t         = new();
    t.agent   = agent;
    t.opcode  = opcode;
    t.txn_id  = txn;
    t.world   = flit_world(flit);
    t.line    = flit_line(flit);
    t.arrival = cycle;
    record    = line_record(t.line);
    record.queue.push_back(t);
    by_txn[key] = t;
    accepted++;
  endfunction

  // ------------------------------------------------------------------
  // Per cycle
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n !== 1'b1) begin
      reset_seen   = 1'b1;
      reset_cycles = reset_cycles + 1;
      credits_back = 1'b0;
      clear_traffic();
      clear_registers();
      previous_stall = 1'b0;

      // Outputs are low from the fourth edge after rst_n falls. The first reset allows eight
      // edges, to leave a random start state.
      if (reset_cycles >= (was_running ? 4 : 8)) begin
        if (mesh_req_in_credit !== 1'b0 || mesh_rsp_in_credit !== 1'b0 || mesh_fwd_out_valid !== 1'b0
            || mesh_rsp_out_valid !== 1'b0 || mc_req_valid !== 1'b0 || mc_cpl_ready !== 1'b0) begin
          fail($sformatf("outputs not low in reset: credits %b%b, valid %b%b, mc_req_valid %b, mc_cpl_ready %b",
                         mesh_req_in_credit, mesh_rsp_in_credit, mesh_fwd_out_valid, mesh_rsp_out_valid,
                         mc_req_valid, mc_cpl_ready));
        end
      end
    end else if (reset_seen) begin
      if (reset_cycles > 0) begin
        release_cycle = cycle;
      end
      reset_cycles = 0;
      was_running  = 1'b1;

      // Credits return only after the directory clear of 256 sets
      if (mesh_req_in_credit === 1'b1 || mesh_rsp_in_credit === 1'b1) begin
        if (!credits_back && cycle < release_cycle + SETS) begin
          fail($sformatf("input credits return %0d cycles after rst_n rises, before the directory clear",
                         cycle - release_cycle));
        end
        credits_back = 1'b1;
      end
      if (credits_back && test_mode === 1'b0 && mc_cpl_ready !== 1'b1) begin
        fail("mc_cpl_ready is low after the reset sequence");
      end

      // Memory request holds while not ready
      if (previous_stall && (mc_req_valid !== 1'b1 || mc_req_data !== previous_data)) begin
        fail("memory request changed or dropped while mc_req_ready was low");
      end
      previous_stall = mc_req_valid === 1'b1 && mc_req_ready !== 1'b1;
      previous_data  = mc_req_data;

      // Outputs first, as they cannot depend on this cycle's inputs
      if (mesh_rsp_out_valid === 1'b1) begin
        response_out(mesh_rsp_out_flit);
      end
      if (mesh_fwd_out_valid === 1'b1) begin
        forward_out(mesh_fwd_out_flit);
      end
      if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) begin
        memory_request(mc_req_data);
      end
      if (mc_cpl_valid === 1'b1 && mc_cpl_ready === 1'b1) begin
        memory_completion(mc_cpl_data[11:0]);
      end
      if (mesh_rsp_in_valid === 1'b1) begin
        response_in(mesh_rsp_in_flit);
      end
      if (mesh_req_in_valid === 1'b1) begin
        request_in(mesh_req_in_flit);
      end
    end
  end

  // ------------------------------------------------------------------
  // Queries from the tests
  // ------------------------------------------------------------------
  function automatic int unsigned outstanding();
    int unsigned count = expected_errors.num() + by_txn.num() + ack_map.num() + forward_map.num()
                         + memory_map.num();
    foreach (lines[line]) begin
      if (lines[line].active != null || lines[line].queue.size() > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void report_outstanding(input int limit = 8);
    int shown = 0;
    foreach (expected_errors[key]) begin
      if (shown < limit) begin
        $display("  outstanding: Err to agent %0d txn_id 0x%03h", key[16:12], key[11:0]);
      end
      shown++;
    end
    foreach (lines[line]) begin
      if (lines[line].queue.size() > 0) begin
        if (shown < limit) begin
          $display("  outstanding: %s of line 0x%09h from agent %0d, started %0b, %0d queued behind",
                   request_name(lines[line].queue[0].opcode), line, lines[line].queue[0].agent,
                   lines[line].queue[0].started, lines[line].queue.size() - 1);
        end
        shown++;
      end else if (lines[line].active != null) begin
        if (shown < limit) begin
          $display("  outstanding: victim line 0x%09h", line);
        end
        shown++;
      end
    end
    foreach (memory_map[tag]) begin
      if (shown < limit) begin
        $display("  outstanding: memory tag 0x%03h of line 0x%09h", tag, memory_map[tag].line);
      end
      shown++;
    end
    $display("  %0d outstanding in all", shown);
  endfunction

  function automatic int unsigned sets_read(input logic [1:0] slice);
    int unsigned count = 0;
    foreach (read_sets[key]) begin
      if (key[9:8] == slice) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int row_hits(input string row);
    return row_count.exists(row) ? row_count[row] : 0;
  endfunction

  function automatic logic [1:0] directory_state(input logic [LINE_BITS-1:0] line);
    return lines.exists(line) ? lines[line].state : STATE_INVALID;
  endfunction

endmodule

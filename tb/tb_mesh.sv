// =====================================================================
// tb_mesh.sv: mesh router and the 32 requesting agents
// =====================================================================

module tb_mesh
  import ha_pkg::*;
  import tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 mesh_req_in_valid,
  output logic [FLIT_BITS-1:0] mesh_req_in_flit,
  input  logic                 mesh_req_in_credit,
  output logic                 mesh_rsp_in_valid,
  output logic [FLIT_BITS-1:0] mesh_rsp_in_flit,
  input  logic                 mesh_rsp_in_credit,
  input  logic                 mesh_fwd_out_valid,
  input  logic [FLIT_BITS-1:0] mesh_fwd_out_flit,
  output logic                 mesh_fwd_out_credit,
  input  logic                 mesh_rsp_out_valid,
  input  logic [FLIT_BITS-1:0] mesh_rsp_out_flit,
  output logic                 mesh_rsp_out_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_BUFFER  = 8;
  localparam int OUTPUT_BUFFER = 8;
  localparam int FIRST_CREDIT  = 5;
  localparam int CREDIT_RETURN = 4;
  localparam int CREDIT_LIMIT  = 15;

  typedef struct packed {
    logic [4:0]           agent;
    logic [3:0]           opcode;
    logic [3:0]           world;
    logic [LINE_BITS-1:0] line;
    logic [11:0]          txn_id;
  } request_t;

  typedef struct packed {
    logic [63:0]          due;
    logic                 forward;
    logic [FLIT_BITS-1:0] flit;
  } message_t;

  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic [3:0]           opcode;
  } pending_t;

  // Line state of an agent: 0 Invalid, 1 Shared, 2 Unique
  typedef struct packed {
    logic [1:0] state;
    logic       modified;
  } holding_t;

  // ------------------------------------------------------------------
  // Settings, changed by the tests
  // ------------------------------------------------------------------
  int unsigned response_delay  = 24;
  int unsigned dirty_percent   = 50;
  int unsigned credit_delay    = 0;
  int unsigned credit_spread   = 0;
  bit          hold_acks       = 1'b0;
  bit          hold_snoops     = 1'b0;
  logic [4:0]  home_node       = '0;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  longint unsigned cycle           = 0;
  longint unsigned link_up_cycle   = 0;
  bit              link_up         = 1'b0;
  int unsigned     request_credits = 0;
  int unsigned     response_credits = 0;
  int unsigned     forward_given   = 0;
  int unsigned     response_given  = 0;
  int unsigned     forward_lent    = 0;
  int unsigned     response_lent   = 0;
  int unsigned     initial_forward = 0;
  int unsigned     initial_response = 0;
  int unsigned     requests_sent   = 0;
  int unsigned     responses_sent  = 0;
  int unsigned     comps           = 0;
  int unsigned     errs            = 0;
  int unsigned     forwards        = 0;
  int unsigned     response_flits  = 0;
  logic [11:0]     next_txn[AGENTS];
  request_t        issue_queue[$];
  message_t        response_queue[$];
  longint unsigned forward_credit_due[$];
  longint unsigned response_credit_due[$];
  longint unsigned response_sent_cycle[$];
  pending_t        pending[bit [16:0]];
  bit              line_busy[bit [38:0]];
  holding_t        holding[bit [38:0]];

  initial begin
    mesh_req_in_valid   = 1'b0;
    mesh_req_in_flit    = '0;
    mesh_rsp_in_valid   = 1'b0;
    mesh_rsp_in_flit    = '0;
    mesh_fwd_out_credit = 1'b0;
    mesh_rsp_out_credit = 1'b0;
    foreach (next_txn[i]) begin
      next_txn[i] = '0;
    end
  end

  // ------------------------------------------------------------------
  // Queries and requests from the tests
  // ------------------------------------------------------------------
  function automatic bit [38:0] key_of(input logic [4:0] agent, input logic [LINE_BITS-1:0] line);
    return {agent, line};
  endfunction

  function automatic logic [1:0] state_of(input logic [4:0] agent, input logic [LINE_BITS-1:0] line);
    bit [38:0] key = key_of(agent, line);
    return holding.exists(key) ? holding[key].state : STATE_INVALID;
  endfunction

  function automatic bit is_modified(input logic [4:0] agent, input logic [LINE_BITS-1:0] line);
    bit [38:0] key = key_of(agent, line);
    return holding.exists(key) ? holding[key].modified : 1'b0;
  endfunction

  function automatic void set_modified(input logic [4:0] agent, input logic [LINE_BITS-1:0] line,
                                       input bit modified);
    bit [38:0] key = key_of(agent, line);
    if (holding.exists(key) && holding[key].state == STATE_UNIQUE) begin
      holding[key].modified = modified;
    end
  endfunction

  function automatic bit is_busy(input logic [4:0] agent, input logic [LINE_BITS-1:0] line);
    return line_busy.exists(key_of(agent, line));
  endfunction

  // Queued or sent and not yet answered
  function automatic bit is_waiting(input logic [4:0] agent, input logic [LINE_BITS-1:0] line);
    foreach (issue_queue[i]) begin
      if (issue_queue[i].agent == agent && issue_queue[i].line == line) begin
        return 1'b1;
      end
    end
    return is_busy(agent, line);
  endfunction

  function automatic logic [11:0] issue(input logic [4:0]           agent,
                                        input logic [3:0]           opcode,
                                        input logic [LINE_BITS-1:0] line,
                                        input logic [3:0]           world = 4'd0);
    request_t request;
    request.agent  = agent;
    request.opcode = opcode;
    request.world  = world;
    request.line   = line;
    request.txn_id = next_txn[agent];
    next_txn[agent] = next_txn[agent] + 12'd1;
    issue_queue.push_back(request);
    return request.txn_id;
  endfunction

  // A response flit as given, sent as soon as a credit allows
  function automatic void send_response(input logic [FLIT_BITS-1:0] flit);
    message_t message;
    message.due     = cycle;
    message.forward = 1'b0;
    message.flit    = flit;
    response_queue.push_back(message);
  endfunction

  // Credits beyond those that match flits, on both output channels
  function automatic void lend_credits(input int unsigned count);
    forward_lent  = forward_lent + count;
    response_lent = response_lent + count;
  endfunction

  // The block's output credit counter saturates, so the router's count does too
  function automatic int unsigned credit_added(input int unsigned given);
    return (given < CREDIT_LIMIT) ? given + 1 : CREDIT_LIMIT;
  endfunction

  function automatic int unsigned queued();
    return issue_queue.size();
  endfunction

  function automatic bit quiet();
    return issue_queue.size() == 0 && response_queue.size() == 0 && pending.num() == 0
           && mesh_req_in_valid == 1'b0 && mesh_rsp_in_valid == 1'b0;
  endfunction

  function automatic int unsigned outstanding();
    return pending.num();
  endfunction

  function automatic void reset_agents();
    issue_queue.delete();
    response_queue.delete();
    pending.delete();
    line_busy.delete();
    holding.delete();
    forward_credit_due.delete();
    response_credit_due.delete();
    response_sent_cycle.delete();
  endfunction

  // ------------------------------------------------------------------
  // Agent behaviour
  // ------------------------------------------------------------------
  function automatic void receive_response(input logic [FLIT_BITS-1:0] flit);
    logic [4:0]  agent = flit_target(flit);
    logic [11:0] txn   = flit_txn(flit);
    bit [16:0]   key   = {agent, txn};
    pending_t    request;
    bit [38:0]   line_key;
    message_t    ack;

    if (!pending.exists(key)) begin
      fail($sformatf("agent %0d: response opcode %0d for unknown txn_id 0x%03h", agent, flit_opcode(flit), txn));
      return;
    end
    request  = pending[key];
    line_key = key_of(agent, request.line);
    pending.delete(key);
    line_busy.delete(line_key);

    if (flit_opcode(flit) == MESH_ERR) begin
      errs++;
      return;
    end
    comps++;

    if (flit_state(flit) == STATE_INVALID) begin
      holding.delete(line_key);
    end else begin
      holding[line_key].state    = flit_state(flit);
      holding[line_key].modified = (flit_state(flit) == STATE_UNIQUE) && ($urandom_range(99) < dirty_percent);
    end

    if (request.opcode != MESH_WRITE_BACK && request.opcode != MESH_EVICT) begin
      ack.due     = cycle + response_delay - 1;
      ack.forward = 1'b0;
      ack.flit = make_flit(MESH_COMP_ACK, 4'd0, agent, home_node, txn, 2'd0,
                           line_address(request.line), flit_home_tag(flit));
      response_queue.push_back(ack);
    end
  endfunction

  function automatic void receive_forward(input logic [FLIT_BITS-1:0] flit);
    message_t answer;
    answer.due     = cycle + response_delay - 1;
    answer.forward = 1'b1;
    answer.flit = flit;
    forwards++;
    response_queue.push_back(answer);
  endfunction

  // The line changes state when the answer leaves, as the agent gives up its copy then
  function automatic logic [FLIT_BITS-1:0] answer_forward(input logic [FLIT_BITS-1:0] forward);
    logic [4:0]           agent = flit_target(forward);
    logic [LINE_BITS-1:0] line  = flit_line(forward);
    bit [38:0]            key   = key_of(agent, line);
    logic [1:0]           state = STATE_INVALID;
    bit                   dirty = 1'b0;

    if (holding.exists(key)) begin
      state = holding[key].state;
      dirty = holding[key].modified && state == STATE_UNIQUE;
    end
    case (flit_opcode(forward))
      MESH_SNP_INV: begin
        if (state != STATE_SHARED) begin
          fail($sformatf("agent %0d: SnpInv for line 0x%09h held in state %0d", agent, line, state));
        end
        holding.delete(key);
        dirty = 1'b0;
      end
      MESH_SNP_TO_SHARED: begin
        if (state != STATE_UNIQUE) begin
          fail($sformatf("agent %0d: SnpToShared for line 0x%09h held in state %0d", agent, line, state));
        end
        holding[key].state    = STATE_SHARED;
        holding[key].modified = 1'b0;
      end
      MESH_SNP_TO_INVALID: begin
        if (state != STATE_UNIQUE) begin
          fail($sformatf("agent %0d: SnpToInvalid for line 0x%09h held in state %0d", agent, line, state));
        end
        holding.delete(key);
      end
      default: begin
        fail($sformatf("agent %0d: forward opcode %0d", agent, flit_opcode(forward)));
      end
    endcase
    return make_flit(MESH_SNP_RESP, 4'd0, agent, home_node, flit_txn(forward), {1'b0, dirty},
                     line_address(line), flit_home_tag(forward));
  endfunction

  // ------------------------------------------------------------------
  // Router
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    int                   found;
    request_t             request;
    logic [FLIT_BITS-1:0] outgoing;
    cycle <= cycle + 1;

    if (rst_n !== 1'b1) begin
      link_up             <= 1'b0;
      request_credits     <= 0;
      response_credits    <= 0;
      forward_given       <= 0;
      response_given      <= 0;
      forward_lent        <= 0;
      response_lent       <= 0;
      initial_forward     <= 0;
      initial_response    <= 0;
      mesh_req_in_valid   <= 1'b0;
      mesh_rsp_in_valid   <= 1'b0;
      mesh_fwd_out_credit <= 1'b0;
      mesh_rsp_out_credit <= 1'b0;
      reset_agents();
    end else begin
      if (!link_up) begin
        link_up       <= 1'b1;
        link_up_cycle <= cycle;
      end

      // Input credits from the block
      if (mesh_req_in_credit === 1'b1) begin
        if (request_credits >= INPUT_BUFFER) begin
          fail("router: request credit beyond the eight-flit buffer");
        end
        request_credits = request_credits + 1;
      end
      if (mesh_rsp_in_credit === 1'b1) begin
        if (response_credits >= INPUT_BUFFER) begin
          fail("router: response credit beyond the eight-flit buffer");
        end
        response_credits = response_credits + 1;
        if (response_sent_cycle.size() > 0) begin
          void'(response_sent_cycle.pop_front());
        end
      end
      if (response_sent_cycle.size() > 0 && cycle > response_sent_cycle[0] + CREDIT_RETURN) begin
        fail($sformatf("router: no response credit within %0d cycles of a flit", CREDIT_RETURN));
        void'(response_sent_cycle.pop_front());
      end

      // Flits from the block
      if (mesh_fwd_out_valid === 1'b1) begin
        if (forward_given == 0) begin
          fail("router: forward flit without a credit");
        end else begin
          forward_given = forward_given - 1;
        end
        forward_credit_due.push_back(cycle + credit_delay + $urandom_range(credit_spread));
        receive_forward(mesh_fwd_out_flit);
      end
      if (mesh_rsp_out_valid === 1'b1) begin
        if (response_given == 0) begin
          fail("router: response flit without a credit");
        end else begin
          response_given = response_given - 1;
        end
        response_credit_due.push_back(cycle + credit_delay + $urandom_range(credit_spread));
        response_flits++;
        receive_response(mesh_rsp_out_flit);
      end

      // Output credits, first ones no earlier than four cycles after reset
      mesh_fwd_out_credit <= 1'b0;
      mesh_rsp_out_credit <= 1'b0;
      if (link_up && cycle >= link_up_cycle + FIRST_CREDIT) begin
        if (initial_forward < OUTPUT_BUFFER) begin
          mesh_fwd_out_credit <= 1'b1;
          initial_forward     = initial_forward + 1;
          forward_given       = credit_added(forward_given);
        end else if (forward_credit_due.size() > 0 && forward_credit_due[0] <= cycle) begin
          void'(forward_credit_due.pop_front());
          mesh_fwd_out_credit <= 1'b1;
          forward_given       = credit_added(forward_given);
        end else if (forward_lent > 0) begin
          mesh_fwd_out_credit <= 1'b1;
          forward_given       = credit_added(forward_given);
          forward_lent        = forward_lent - 1;
        end
        if (initial_response < OUTPUT_BUFFER) begin
          mesh_rsp_out_credit <= 1'b1;
          initial_response    = initial_response + 1;
          response_given      = credit_added(response_given);
        end else if (response_credit_due.size() > 0 && response_credit_due[0] <= cycle) begin
          void'(response_credit_due.pop_front());
          mesh_rsp_out_credit <= 1'b1;
          response_given      = credit_added(response_given);
        end else if (response_lent > 0) begin
          mesh_rsp_out_credit <= 1'b1;
          response_given      = credit_added(response_given);
          response_lent       = response_lent - 1;
        end
      end

      // Requests, one per cycle while a credit is held
      mesh_req_in_valid <= 1'b0;
      if (request_credits > 0 && issue_queue.size() > 0) begin
        request = issue_queue[0];
        if (!line_busy.exists(key_of(request.agent, request.line))) begin
          void'(issue_queue.pop_front());
          request_credits   = request_credits - 1;
          mesh_req_in_valid <= 1'b1;
          mesh_req_in_flit  <= make_flit(request.opcode, request.world, request.agent, home_node,
                                         request.txn_id, 2'd0, line_address(request.line), 12'd0);
          pending[{request.agent, request.txn_id}] = '{line: request.line, opcode: request.opcode};
          line_busy[key_of(request.agent, request.line)] = 1'b1;
          requests_sent++;
        end
      end

      // Forward answers and CompAcks, earliest due first, and none of a held kind
      mesh_rsp_in_valid <= 1'b0;
      if (response_credits > 0) begin
        found = -1;
        foreach (response_queue[i]) begin
          if ((response_queue[i].forward ? hold_snoops : hold_acks) == 1'b1) begin
            continue;
          end
          if (response_queue[i].due <= cycle && (found < 0 || response_queue[i].due < response_queue[found].due)) begin
            found = i;
          end
        end
        if (found >= 0) begin
          response_credits  = response_credits - 1;
          mesh_rsp_in_valid <= 1'b1;
          outgoing = response_queue[found].flit;
          if (response_queue[found].forward) begin
            outgoing = answer_forward(outgoing);
          end
          mesh_rsp_in_flit <= outgoing;
          response_queue.delete(found);
          response_sent_cycle.push_back(cycle);
          responses_sent++;
        end
      end
    end
  end

endmodule

// =====================================================================
// creuse_ha_tb.sv: self-checking top-level testbench of Creuse-HA
// =====================================================================

module creuse_ha_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ha_pkg::*;
  import tb_pkg::*;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  // reg_clk is kept slightly off 10 ns so that its phase to clk drifts
  real  period_ns     = 1.1765;
  real  reg_period_ns = 10.01;
  logic clk           = 1'b0;
  logic reg_clk       = 1'b0;
  logic rst_n         = 1'b0;
  logic reg_rst_n     = 1'b0;

  string test_name = "opcodes";
  int    seed      = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.1765;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ------------------------------------------------------------------
  // Design and bench
  // ------------------------------------------------------------------
  logic                 mesh_req_in_valid;
  logic [FLIT_BITS-1:0] mesh_req_in_flit;
  logic                 mesh_req_in_credit;
  logic                 mesh_rsp_in_valid;
  logic [FLIT_BITS-1:0] mesh_rsp_in_flit;
  logic                 mesh_rsp_in_credit;
  logic                 mesh_fwd_out_valid;
  logic [FLIT_BITS-1:0] mesh_fwd_out_flit;
  logic                 mesh_fwd_out_credit;
  logic                 mesh_rsp_out_valid;
  logic [FLIT_BITS-1:0] mesh_rsp_out_flit;
  logic                 mesh_rsp_out_credit;
  logic                 mc_req_valid;
  logic                 mc_req_ready;
  logic [95:0]          mc_req_data;
  logic                 mc_cpl_valid;
  logic                 mc_cpl_ready;
  logic [31:0]          mc_cpl_data;
  logic                 reg_req;
  logic                 reg_ack;
  logic                 reg_write;
  logic [11:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic [31:0]          reg_rdata;
  logic                 reg_err;
  logic                 scan_en    = 1'b0;
  logic                 test_mode  = 1'b0;
  logic [28:0]          scan_in    = '0;
  logic [28:0]          scan_out;
  logic                 bist_start = 1'b0;
  logic                 bist_done;
  logic                 bist_fail;

  creuse_ha dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .mesh_req_in_valid   (mesh_req_in_valid),
    .mesh_req_in_flit    (mesh_req_in_flit),
    .mesh_req_in_credit  (mesh_req_in_credit),
    .mesh_rsp_in_valid   (mesh_rsp_in_valid),
    .mesh_rsp_in_flit    (mesh_rsp_in_flit),
    .mesh_rsp_in_credit  (mesh_rsp_in_credit),
    .mesh_fwd_out_valid  (mesh_fwd_out_valid),
    .mesh_fwd_out_flit   (mesh_fwd_out_flit),
    .mesh_fwd_out_credit (mesh_fwd_out_credit),
    .mesh_rsp_out_valid  (mesh_rsp_out_valid),
    .mesh_rsp_out_flit   (mesh_rsp_out_flit),
    .mesh_rsp_out_credit (mesh_rsp_out_credit),
    .mc_req_valid        (mc_req_valid),
    .mc_req_ready        (mc_req_ready),
    .mc_req_data         (mc_req_data),
    .mc_cpl_valid        (mc_cpl_valid),
    .mc_cpl_ready        (mc_cpl_ready),
    .mc_cpl_data         (mc_cpl_data),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_err             (reg_err),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  tb_mesh u_mesh (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mesh_req_in_valid   (mesh_req_in_valid),
    .mesh_req_in_flit    (mesh_req_in_flit),
    .mesh_req_in_credit  (mesh_req_in_credit),
    .mesh_rsp_in_valid   (mesh_rsp_in_valid),
    .mesh_rsp_in_flit    (mesh_rsp_in_flit),
    .mesh_rsp_in_credit  (mesh_rsp_in_credit),
    .mesh_fwd_out_valid  (mesh_fwd_out_valid),
    .mesh_fwd_out_flit   (mesh_fwd_out_flit),
    .mesh_fwd_out_credit (mesh_fwd_out_credit),
    .mesh_rsp_out_valid  (mesh_rsp_out_valid),
    .mesh_rsp_out_flit   (mesh_rsp_out_flit),
    .mesh_rsp_out_credit (mesh_rsp_out_credit)
  );

  tb_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_data  (mc_req_data),
    .mc_cpl_valid (mc_cpl_valid),
    .mc_cpl_ready (mc_cpl_ready),
    .mc_cpl_data  (mc_cpl_data)
  );

  tb_reg_host u_host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  ha_ref_model u_model (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .test_mode          (test_mode),
    .mesh_req_in_valid  (mesh_req_in_valid),
    .mesh_req_in_flit   (mesh_req_in_flit),
    .mesh_req_in_credit (mesh_req_in_credit),
    .mesh_rsp_in_valid  (mesh_rsp_in_valid),
    .mesh_rsp_in_flit   (mesh_rsp_in_flit),
    .mesh_rsp_in_credit (mesh_rsp_in_credit),
    .mesh_fwd_out_valid (mesh_fwd_out_valid),
    .mesh_fwd_out_flit  (mesh_fwd_out_flit),
    .mesh_rsp_out_valid (mesh_rsp_out_valid),
    .mesh_rsp_out_flit  (mesh_rsp_out_flit),
    .mc_req_valid       (mc_req_valid),
    .mc_req_ready       (mc_req_ready),
    .mc_req_data        (mc_req_data),
    .mc_cpl_valid       (mc_cpl_valid),
    .mc_cpl_ready       (mc_cpl_ready),
    .mc_cpl_data        (mc_cpl_data),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_err            (reg_err)
  );

  // ------------------------------------------------------------------
  // Cycle count and watchdog
  // ------------------------------------------------------------------
  longint unsigned cycle          = 0;
  longint unsigned watchdog_limit = 60000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      $display("ERROR %0.1f ns: watchdog expired after %0d cycles in test %s", $realtime, cycle, test_name);
      u_model.report_outstanding();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Scan inputs move at random outside shift. The constraints time the
  // scan ports as multicycle paths in func and bist, so every check of
  // a run passing while they move shows that they reach nothing there.
  always @(negedge clk) begin
    if (!scan_en) begin
      scan_in <= 29'($urandom());
    end
  end

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------
  localparam logic [4:0] HOME_NODE = 5'd21;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(input int polls = 40);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      u_host.read_register(REG_STATUS, status);
      if (status[STATUS_READY] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.READY does not rise after reset");
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_credits();
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (u_mesh.request_credits == 8 && u_mesh.response_credits == 8) begin
        return;
      end
    end
    fail($sformatf("input credits after reset: %0d request, %0d response, expected 8 each",
                   u_mesh.request_credits, u_mesh.response_credits));
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic set_region(input int region, input logic [27:0] base, input logic [27:0] limit,
                            input logic [31:0] mask, input bit enable);
    u_host.write_register(region_base_address(region), {4'd0, base});
    u_host.write_register(region_limit_address(region), {4'd0, limit});
    u_host.write_register(region_mask_address(region), mask);
    u_host.write_register(region_enable_address(region), {31'd0, enable});
  endtask

  task automatic open_region();
    set_region(0, 28'h0000000, 28'hFFFFFFF, 32'hFFFF_FFFF, 1'b1);
  endtask

  task automatic set_home_node();
    u_host.write_register(REG_CONTROL, {27'd0, HOME_NODE});
    u_mesh.home_node = HOME_NODE;
  endtask

  // Inputs of the design change on falling edges, away from its sampling edges
  task automatic bring_up(input bit open = 1'b1);
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(80);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready();
    wait_credits();
    u_host.check_register(REG_ID, ID_VALUE);
    set_home_node();
    if (open) begin
      open_region();
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_quiet(input int limit = 20000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (u_mesh.quiet() && u_model.outstanding() == 0 && u_memory.outstanding() == 0) begin
        return;
      end
    end
    fail($sformatf("traffic does not drain within %0d cycles", limit));
    u_model.report_outstanding();
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    wait_quiet();
    wait_cycles(20);
    u_host.check_register(REG_DENIED_COUNT, u_model.denied_count);
    u_host.check_register(REG_PARITY_COUNT, 32'd0);
    $display("requests %0d, allowed %0d, denied %0d, malformed %0d, victims %0d, comps %0d, errs %0d",
             u_mesh.requests_sent, u_model.accepted, u_model.denied_count, u_model.malformed,
             u_model.victims, u_mesh.comps, u_mesh.errs);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  endtask

  // Issue one request and wait until everything it caused is done
  task automatic single(input logic [4:0] agent, input logic [3:0] opcode,
                        input logic [LINE_BITS-1:0] line, input logic [3:0] world = 4'd0);
    void'(u_mesh.issue(agent, opcode, line, world));
    wait_quiet();
  endtask

  // Wait for the answer to an agent's request on a line, up to a limit
  task automatic wait_answer(input logic [4:0] agent, input logic [LINE_BITS-1:0] line, input int limit,
                             output bit answered);
    answered = 1'b0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (u_mesh.queued() == 0 && !u_mesh.is_busy(agent, line)) begin
        answered = 1'b1;
        return;
      end
    end
  endtask

  task automatic release_holds();
    u_mesh.hold_acks   = 1'b0;
    u_mesh.hold_snoops = 1'b0;
    u_memory.hold      = 1'b0;
    u_memory.release_all();
  endtask

  // Lines of one slice and one set. An odd multiplier spreads the tag over all its bits.
  function automatic logic [LINE_BITS-1:0] set_line(input int unsigned set, input logic [1:0] slice,
                                                    input int unsigned position);
    int unsigned found = 0;
    for (int unsigned high = 0; high < 4096; high++) begin
      logic [21:0]          tag  = 22'(high * 32'h002A_5A5B);
      logic [LINE_BITS-1:0] line = block_line(set + 256 * tag);
      if (slice_of(line) == slice) begin
        if (found == position) begin
          return line;
        end
        found++;
      end
    end
    return '0;
  endfunction

  function automatic logic [LINE_BITS-1:0] slice_line(input logic [1:0] slice, input int unsigned position,
                                                      input int unsigned first = 0);
    int unsigned found = 0;
    for (int unsigned index = first; index < first + 65536; index++) begin
      if (slice_of(block_line(index)) == slice) begin
        if (found == position) begin
          return block_line(index);
        end
        found++;
      end
    end
    return '0;
  endfunction

  // ------------------------------------------------------------------
  // Random traffic
  // ------------------------------------------------------------------
  bit                   random_stop = 1'b0;
  logic [LINE_BITS-1:0] line_pool[$];

  // Cumulative percentages of ReadShared, ReadUnique, CleanUnique, WriteBack and Evict
  function automatic logic [3:0] pick_opcode(input logic [1:0] state, input bit modified);
    int         roll    = $urandom_range(99);
    int         limits[5];
    logic [3:0] choices[5] = '{MESH_READ_SHARED, MESH_READ_UNIQUE, MESH_CLEAN_UNIQUE, MESH_WRITE_BACK, MESH_EVICT};
    case (state)
      STATE_INVALID: limits = '{40, 70, 80, 90, 100};
      STATE_SHARED:  limits = '{10, 35, 65, 75, 100};
      default:       limits = '{15, 30, 40, modified ? 85 : 60, 100};
    endcase
    foreach (limits[i]) begin
      if (roll < limits[i]) begin
        return choices[i];
      end
    end
    return MESH_EVICT;
  endfunction

  // Worlds 0 to 7 may do anything, world 8 only reads, world 9 nothing
  task automatic random_traffic(input int cycles, input int percent, input int line_count,
                                input int unsigned first_index, input int agent_count,
                                input bit with_errors);
    for (int i = 0; i < cycles && !random_stop; i++) begin
      @(posedge clk);
      if ($urandom_range(99) < percent && u_mesh.queued() < 4) begin
        logic [4:0]           agent = 5'($urandom_range(agent_count - 1));
        logic [LINE_BITS-1:0] line  = (line_pool.size() > 0) ? line_pool[$urandom_range(line_pool.size() - 1)]
                                                             : block_line(first_index + $urandom_range(line_count - 1));
        logic [3:0]           world = 4'($urandom_range(7));
        logic [3:0]           opcode;
        int                   roll  = $urandom_range(99);
        if (u_mesh.is_busy(agent, line)) begin
          continue;
        end
        opcode = pick_opcode(u_mesh.state_of(agent, line), u_mesh.is_modified(agent, line));
        if (with_errors && roll < 3) begin
          opcode = (roll == 0) ? 4'd0 : (roll == 1) ? 4'd6 : 4'd15;
        end else if (with_errors && roll < 6) begin
          world = 4'd9;
        end else if (with_errors && roll < 10) begin
          world = 4'd8;
        end
        void'(u_mesh.issue(agent, opcode, line, world));
      end
    end
  endtask

  task automatic random_table();
    set_region(0, 28'h0000000, 28'hFFFFFFF, 32'h00FF_01FF, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Run opcodes
  // ------------------------------------------------------------------
  task automatic run_opcodes();
    logic [3:0] opcodes[5] = '{MESH_READ_SHARED, MESH_READ_UNIQUE, MESH_CLEAN_UNIQUE, MESH_WRITE_BACK, MESH_EVICT};
    string      states[5]  = '{"Invalid", "Shared, requester a sharer", "Shared, requester not a sharer",
                               "Unique, requester the owner", "Unique, another owner"};
    logic [31:0] value;
    int          missing = 0;

    bring_up(1'b0);
    u_memory.read_latency  = 40;
    u_memory.write_latency = 30;

    // Regions: 0 general, 1 read-only for world 8, 2 disabled, 3 one page for world 10, 4 overlaps 1
    set_region(0, 28'h0000000, 28'h00003FF, 32'h00FF_00FF, 1'b1);
    set_region(1, 28'h0000400, 28'h00004FF, 32'h0000_0100, 1'b1);
    set_region(2, 28'h0000500, 28'h00005FF, 32'hFFFF_FFFF, 1'b0);
    set_region(3, 28'h0000600, 28'h0000600, 32'h0400_0400, 1'b1);
    set_region(4, 28'h0000400, 28'h000040F, 32'h0100_0100, 1'b1);

    // Every request against every directory state, with dirty and then clean owners
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < 3; step++) begin
        for (int op = 0; op < 5; op++) begin
          for (int state = 0; state < 5; state++) begin
            logic [LINE_BITS-1:0] line = block_line(64 + round * 32 + op * 5 + state);
            case ({step[1:0], state[2:0]})
              {2'd0, 3'd1}: void'(u_mesh.issue(5'd1, MESH_READ_SHARED, line));
              {2'd0, 3'd2}: void'(u_mesh.issue(5'd2, MESH_READ_SHARED, line));
              {2'd0, 3'd3}: void'(u_mesh.issue(5'd1, MESH_READ_UNIQUE, line));
              {2'd0, 3'd4}: void'(u_mesh.issue(5'd2, MESH_READ_UNIQUE, line));
              {2'd1, 3'd1}: void'(u_mesh.issue(5'd2, MESH_READ_SHARED, line));
              {2'd1, 3'd2}: void'(u_mesh.issue(5'd3, MESH_READ_SHARED, line));
              {2'd1, 3'd3}: u_mesh.set_modified(5'd1, line, round == 0);
              {2'd1, 3'd4}: u_mesh.set_modified(5'd2, line, round == 0);
              default: begin
                if (step == 2) begin
                  void'(u_mesh.issue(5'd1, opcodes[op], line));
                end
              end
            endcase
          end
        end
        wait_quiet();
      end
    end
    foreach (opcodes[op]) begin
      foreach (states[state]) begin
        string row = {request_name(opcodes[op]), " on ", states[state]};
        if (u_model.row_hits(row) == 0) begin
          fail($sformatf("table row not reached: %s", row));
          missing++;
        end
      end
    end
    $display("table rows reached: %0d of 25", 25 - missing);

    // Permission check, one request per reason. Two denied requests meet Shared lines, which
    // later ReadUniques find unchanged.
    void'(u_mesh.issue(5'd1, MESH_READ_SHARED, block_line(4 * 'h010)));
    void'(u_mesh.issue(5'd1, MESH_READ_SHARED, block_line(4 * 'h010 + 1)));
    wait_quiet();
    void'(u_mesh.issue(5'd4, MESH_READ_SHARED,  block_line(4 * 'h3FF), 4'd0));
    void'(u_mesh.issue(5'd4, MESH_READ_SHARED,  block_line(4 * 'h010), 4'd9));
    void'(u_mesh.issue(5'd5, MESH_READ_UNIQUE,  block_line(4 * 'h410), 4'd8));
    void'(u_mesh.issue(5'd5, MESH_READ_SHARED,  block_line(4 * 'h411), 4'd8));
    void'(u_mesh.issue(5'd6, MESH_CLEAN_UNIQUE, block_line(4 * 'h412), 4'd8));
    void'(u_mesh.issue(5'd6, MESH_WRITE_BACK,   block_line(4 * 'h413), 4'd8));
    void'(u_mesh.issue(5'd6, MESH_EVICT,        block_line(4 * 'h414), 4'd8));
    void'(u_mesh.issue(5'd7, MESH_READ_UNIQUE,  block_line(4 * 'h400), 4'd8));
    void'(u_mesh.issue(5'd7, MESH_READ_SHARED,  block_line(4 * 'h500), 4'd0));
    void'(u_mesh.issue(5'd8, MESH_READ_UNIQUE,  block_line(4 * 'h600), 4'd10));
    void'(u_mesh.issue(5'd8, MESH_READ_SHARED,  block_line(4 * 'h601), 4'd10));
    void'(u_mesh.issue(5'd8, MESH_READ_SHARED,  block_line(4 * 'h5FF), 4'd10));
    void'(u_mesh.issue(5'd9, MESH_READ_SHARED,  block_line(4 * 'h8000), 4'd0));
    void'(u_mesh.issue(5'd9, MESH_READ_UNIQUE,  block_line(4 * 'h010 + 1), 4'd12));
    wait_quiet();
    void'(u_mesh.issue(5'd2, MESH_READ_UNIQUE, block_line(4 * 'h010)));
    void'(u_mesh.issue(5'd2, MESH_READ_UNIQUE, block_line(4 * 'h010 + 1)));
    wait_quiet();
    if (u_model.denied_count != 9) begin
      fail($sformatf("bench: %0d requests denied by the model, expected 9", u_model.denied_count));
    end
    u_host.check_register(REG_DENIED_COUNT, u_model.denied_count);

    // Malformed opcodes on an allowed line, which are not counted as denied
    void'(u_mesh.issue(5'd10, 4'd0,  block_line(12), 4'd1));
    void'(u_mesh.issue(5'd10, 4'd6,  block_line(13), 4'd2));
    void'(u_mesh.issue(5'd11, 4'd15, block_line(14), 4'd3));
    wait_quiet();
    u_host.check_register(REG_DENIED_COUNT, u_model.denied_count);

    // Response flits with other opcodes are dropped, and their credits return
    u_mesh.send_response(make_flit(4'd0, 4'd0, 5'd1, HOME_NODE, 12'h000, 2'd0, '0, 12'h000));
    u_mesh.send_response(make_flit(4'd3, 4'd0, 5'd2, HOME_NODE, 12'h001, 2'd1, line_address(block_line(12)), 12'h001));
    u_mesh.send_response(make_flit(4'd15, 4'd0, 5'd3, HOME_NODE, 12'h002, 2'd0, '0, 12'h006));
    wait_quiet();
    single(5'd1, MESH_READ_UNIQUE, block_line(12));

    // Register map
    u_host.check_register(12'h003, ID_VALUE);
    u_host.write_register(REG_ID, 32'h1, 1'b1);
    u_host.write_register(REG_STATUS, 32'h1, 1'b1);
    u_host.write_register(REG_DENIED_COUNT, 32'h0, 1'b1);
    u_host.write_register(REG_BIST_FAIL_MAP, 32'h0, 1'b1);
    u_host.read_register(12'h020, value, 1'b1);
    u_host.read_register(12'h0FC, value, 1'b1);
    u_host.read_register(12'h180, value, 1'b1);
    u_host.write_register(12'hFFC, 32'h1, 1'b1);
    u_host.check_register(REG_STATUS, 32'h1, 32'h1F);
    u_host.check_register(REG_BIST_FAIL_MAP, 32'h0);
    u_host.check_register(REG_BIST_CONTROL, 32'h0);
    u_host.check_register(REG_LOCK, 32'h0);
    u_host.check_register(REG_CONTROL, {27'd0, HOME_NODE});
    set_region(6, 28'hFFFFFFF, 28'hFFFFFFF, 32'hFFFF_FFFF, 1'b0);
    u_host.write_register(region_base_address(6), 32'hFFFF_FFFF);
    u_host.write_register(region_enable_address(7), 32'hFFFF_FFFE);
    u_host.check_register(region_base_address(6), 32'h0FFF_FFFF);
    u_host.check_register(region_limit_address(6), 32'h0FFF_FFFF);
    u_host.check_register(region_mask_address(6), 32'hFFFF_FFFF);
    u_host.check_register(region_enable_address(6), 32'h0);
    u_host.check_register(region_enable_address(7), 32'h0);
    u_host.check_register(region_mask_address(1), 32'h0000_0100);
    u_host.check_register(region_limit_address(3), 32'h0000_0600);

    // Lock, then the table holds and traffic goes on
    u_host.write_register(REG_LOCK, 32'h1);
    u_host.check_register(REG_LOCK, 32'h1);
    u_host.check_register(REG_STATUS, 32'h11, 32'h11);
    u_host.write_register(region_enable_address(2), 32'h1, 1'b1);
    u_host.write_register(region_mask_address(0), 32'hFFFF_FFFF, 1'b1);
    u_host.write_register(REG_LOCK, 32'h0, 1'b1);
    u_host.check_register(region_enable_address(2), 32'h0);
    u_host.check_register(region_mask_address(0), 32'h00FF_00FF);
    u_host.check_register(REG_LOCK, 32'h1);
    set_home_node();
    void'(u_mesh.issue(5'd12, MESH_READ_SHARED, block_line(4 * 'h500), 4'd0));
    void'(u_mesh.issue(5'd12, MESH_READ_UNIQUE, block_line(20), 4'd2));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run victims
  // ------------------------------------------------------------------
  task automatic victims_in(input logic [1:0] slice, input int unsigned set);
    logic [LINE_BITS-1:0] lines[16];
    int unsigned          victims_before = u_model.victims;
    u_memory.read_latency   = 40;
    u_memory.write_latency  = 30;
    u_memory.latency_spread = 0;
    foreach (lines[i]) begin
      lines[i] = set_line(set, slice, i);
    end

    // Fill the set with a dirty owner, two sharers, a clean owner and one sharer
    void'(u_mesh.issue(5'd0, MESH_READ_UNIQUE, lines[0]));
    void'(u_mesh.issue(5'd1, MESH_READ_SHARED, lines[1]));
    void'(u_mesh.issue(5'd2, MESH_READ_SHARED, lines[1]));
    void'(u_mesh.issue(5'd3, MESH_READ_UNIQUE, lines[2]));
    void'(u_mesh.issue(5'd4, MESH_READ_SHARED, lines[3]));
    wait_quiet();
    u_mesh.set_modified(5'd0, lines[0], 1'b1);
    u_mesh.set_modified(5'd3, lines[2], 1'b0);

    // One miss at a time, so each victim kind is replaced
    single(5'd5, MESH_READ_SHARED, lines[4]);
    single(5'd6, MESH_READ_UNIQUE, lines[5]);
    u_mesh.set_modified(5'd6, lines[5], 1'b1);
    single(5'd7, MESH_CLEAN_UNIQUE, lines[6]);
    single(5'd8, MESH_READ_SHARED, lines[7]);
    single(5'd9, MESH_READ_SHARED, lines[8]);
    if (u_model.victims < victims_before + 5) begin
      fail($sformatf("only %0d victims after five misses into a full set", u_model.victims - victims_before));
    end

    // A hit and four misses in one set back to back
    void'(u_mesh.issue(5'd10, MESH_READ_SHARED, lines[8]));
    void'(u_mesh.issue(5'd11, MESH_READ_UNIQUE, lines[9]));
    void'(u_mesh.issue(5'd12, MESH_READ_SHARED, lines[10]));
    void'(u_mesh.issue(5'd13, MESH_READ_UNIQUE, lines[11]));
    void'(u_mesh.issue(5'd14, MESH_READ_SHARED, lines[12]));
    wait_quiet();

    // Miss into a set whose ways are all tracked
    u_memory.read_latency = 300;
    void'(u_mesh.issue(5'd15, MESH_READ_SHARED, lines[9]));
    void'(u_mesh.issue(5'd15, MESH_READ_SHARED, lines[10]));
    void'(u_mesh.issue(5'd15, MESH_READ_SHARED, lines[11]));
    void'(u_mesh.issue(5'd15, MESH_READ_SHARED, lines[12]));
    void'(u_mesh.issue(5'd16, MESH_READ_SHARED, lines[13]));
    wait_quiet();
  endtask

  // Fillers held at the memory push requests of slice 0 into high trackers: a miss whose
  // victim has a dirty owner into tracker 18, and reads of set 150 into trackers 23 to 26.
  // Those reads then hold all four ways of the set in response entries 10 to 13, so a further
  // miss into the set must wait and snoop none of them.
  task automatic victims_beside_holders();
    logic [LINE_BITS-1:0] shared[5];
    logic [LINE_BITS-1:0] owned[5];
    logic [LINE_BITS-1:0] fillers[22];
    foreach (shared[i]) begin
      shared[i] = set_line(150, 2'd0, i);
      owned[i]  = set_line(151, 2'd0, i);
    end
    foreach (fillers[i]) begin
      fillers[i] = set_line(200 + i, 2'd0, 0);
    end
    u_memory.read_latency   = 40;
    u_memory.write_latency  = 30;
    u_memory.latency_spread = 0;

    // Set 150 shared, set 151 owned dirty
    for (int way = 0; way < 4; way++) begin
      single(5'd1, MESH_READ_SHARED, shared[way]);
      single(5'(20 + way), MESH_READ_UNIQUE, owned[way]);
      u_mesh.set_modified(5'(20 + way), owned[way], 1'b1);
    end

    // Trackers 0 to 26
    u_memory.hold = 1'b1;
    for (int i = 0; i < 18; i++) begin
      void'(u_mesh.issue(5'd2, MESH_READ_SHARED, fillers[i]));
    end
    wait_cycles(60);
    void'(u_mesh.issue(5'd24, MESH_READ_SHARED, owned[4]));
    wait_cycles(60);
    for (int i = 18; i < 22; i++) begin
      void'(u_mesh.issue(5'd2, MESH_READ_SHARED, fillers[i]));
    end
    wait_cycles(40);
    void'(u_mesh.issue(5'd3, MESH_READ_SHARED, shared[3]));
    for (int way = 0; way < 3; way++) begin
      void'(u_mesh.issue(5'd3, MESH_READ_SHARED, shared[way]));
    end
    wait_cycles(60);

    // Grants in order, CompAcks held
    u_mesh.hold_acks = 1'b1;
    for (int tracker = 0; tracker < 10; tracker++) begin
      u_memory.release_tracker(2'd0, 5'(tracker));
      wait_cycles(8);
    end
    for (int tracker = 23; tracker < 27; tracker++) begin
      u_memory.release_tracker(2'd0, 5'(tracker));
      wait_cycles(8);
    end
    wait_cycles(40);

    // Miss into the held set
    void'(u_mesh.issue(5'd4, MESH_READ_SHARED, shared[4]));
    wait_cycles(100);
    release_holds();
    wait_quiet();
  endtask

  task automatic run_victims();
    bring_up();
    victims_beside_holders();
    for (int slice = 0; slice < 4; slice++) begin
      victims_in(2'(slice), 37 + slice);
    end

    // Misses in several sets of several slices at once
    u_memory.read_latency  = 30;
    u_memory.latency_spread = 40;
    for (int i = 0; i < 6; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        void'(u_mesh.issue(5'(17 + slice), (i % 2) ? MESH_READ_UNIQUE : MESH_READ_SHARED,
                           set_line(90 + slice, 2'(slice), i)));
      end
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run collide
  // ------------------------------------------------------------------

  // The holder's grant or release retires while a burst on its line is refused
  int bursts_running = 0;

  task automatic burst_on_retire(input logic [LINE_BITS-1:0] line, input logic [4:0] holder,
                                 input int offset, input bit with_release);
    logic [3:0] pattern[6] = '{MESH_READ_SHARED, MESH_READ_UNIQUE, MESH_READ_SHARED, MESH_CLEAN_UNIQUE,
                               MESH_READ_SHARED, MESH_READ_UNIQUE};
    void'(u_mesh.issue(holder, MESH_READ_UNIQUE, line));
    while (u_mesh.state_of(holder, line) != STATE_UNIQUE) begin
      @(posedge clk);
    end
    if (with_release) begin
      wait_cycles(40);
      u_mesh.set_modified(holder, line, 1'b1);
      void'(u_mesh.issue(holder, MESH_WRITE_BACK, line));
    end
    wait_cycles(offset);
    foreach (pattern[i]) begin
      void'(u_mesh.issue(5'(8 + i), pattern[i], line));
    end
    bursts_running--;
  endtask

  // Fifteen forward entries of slice 0 wait for held SnpResps, and the escape entry must still
  // take the forward of a miss whose victim has a single owner. Fillers held at the memory put
  // the forwarding requests into trackers 8 to 23, and entry 13 snoops a clean owner.
  task automatic forwards_held();
    logic [LINE_BITS-1:0] shared[14];
    logic [LINE_BITS-1:0] owned   = slice_line(2'd0, 14, 33000);
    logic [LINE_BITS-1:0] victims[5];
    int unsigned          forwards_before;
    foreach (shared[i]) begin
      shared[i] = slice_line(2'd0, i, 33000);
    end
    foreach (victims[i]) begin
      victims[i] = set_line(152, 2'd0, i);
    end
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 0;

    // Sharers 27 and 28, owners 20 to 23 and 30
    foreach (shared[i]) begin
      void'(u_mesh.issue(5'd27, MESH_READ_SHARED, shared[i]));
      void'(u_mesh.issue(5'd28, MESH_READ_SHARED, shared[i]));
    end
    void'(u_mesh.issue(5'd30, MESH_READ_UNIQUE, owned));
    for (int way = 0; way < 4; way++) begin
      void'(u_mesh.issue(5'(20 + way), MESH_READ_UNIQUE, victims[way]));
    end
    wait_quiet();
    u_mesh.set_modified(5'd30, owned, 1'b0);

    // Fillers, then forward entries 0 to 14
    u_memory.hold = 1'b1;
    for (int i = 0; i < 8; i++) begin
      void'(u_mesh.issue(5'd1, MESH_READ_SHARED, set_line(100 + i, 2'd0, 0)));
    end
    wait_cycles(40);
    forwards_before   = u_mesh.forwards;
    u_mesh.hold_snoops = 1'b1;
    for (int i = 0; i < 13; i++) begin
      void'(u_mesh.issue(5'd0, MESH_READ_UNIQUE, shared[i]));
    end
    void'(u_mesh.issue(5'd2, MESH_READ_SHARED, owned));
    void'(u_mesh.issue(5'd0, MESH_READ_UNIQUE, shared[13]));
    wait_cycles(60);

    // Miss with a Unique victim
    void'(u_mesh.issue(5'd3, MESH_READ_SHARED, victims[4]));
    wait_cycles(100);
    if (u_mesh.forwards - forwards_before != 30) begin
      fail($sformatf("%0d of 30 forward flits sent while fifteen forward entries wait for SnpResps",
                     u_mesh.forwards - forwards_before));
    end
    release_holds();
    wait_quiet();
  endtask

  task automatic run_collide();
    logic [3:0]  pattern[6] = '{MESH_READ_SHARED, MESH_READ_UNIQUE, MESH_READ_SHARED, MESH_CLEAN_UNIQUE,
                                MESH_EVICT, MESH_READ_SHARED};
    int unsigned forwards_before;
    int unsigned responses_before;
    bring_up();
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 60;
    u_memory.ready_percent  = 80;
    u_mesh.dirty_percent    = 60;
    forwards_held();
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 60;

    // Four lines, twelve agents each, all in flight at once
    for (int agent = 0; agent < 12; agent++) begin
      for (int line = 0; line < 4; line++) begin
        void'(u_mesh.issue(5'(agent + line), pattern[(agent + line) % 6], block_line(200 + line)));
      end
    end
    wait_quiet();

    // Refusals in the cycles where the blocker retires, swept over the CompAck and the release
    u_memory.read_latency   = 10;
    u_memory.write_latency  = 10;
    u_memory.latency_spread = 0;
    u_memory.ready_percent  = 100;
    for (int batch = 0; batch < 8; batch++) begin
      for (int j = 0; j < 8; j++) begin
        fork
          automatic int offset = (batch % 4) * 8 + j;
          automatic bit with_release = batch >= 4;
          automatic logic [LINE_BITS-1:0] line = block_line(320 + batch * 8 + j);
          burst_on_retire(line, 5'(j), offset, with_release);
        join_none
      end
      bursts_running = 8;
      while (bursts_running > 0) begin
        @(posedge clk);
      end
      wait_quiet();
    end
    u_memory.read_latency   = 30;
    u_memory.latency_spread = 60;
    u_memory.ready_percent  = 80;

    // Invalidations of two lines with twelve sharers each, in each slice, while forward credits
    // return slowly. Answers to the second line's first SnpInv arrive while the first line's
    // flits still hold the slice's forward channel.
    for (int slice = 0; slice < 4; slice++) begin
      for (int agent = 0; agent < 12; agent++) begin
        void'(u_mesh.issue(5'(agent), MESH_READ_SHARED, slice_line(2'(slice), 3000)));
        void'(u_mesh.issue(5'(agent), MESH_READ_SHARED, slice_line(2'(slice), 3001)));
      end
    end
    wait_quiet();
    u_mesh.credit_delay = 200;
    for (int slice = 0; slice < 4; slice++) begin
      void'(u_mesh.issue(5'd20, (slice % 2) ? MESH_CLEAN_UNIQUE : MESH_READ_UNIQUE, slice_line(2'(slice), 3000)));
      void'(u_mesh.issue(5'd21, MESH_READ_UNIQUE, slice_line(2'(slice), 3001)));
      wait_quiet();
      wait_cycles(220);
    end

    // Twenty invalidating reads in one slice hold its forward entries until credits return
    for (int i = 0; i < 20; i++) begin
      void'(u_mesh.issue(5'd0, MESH_READ_SHARED, slice_line(2'd0, 3100 + i)));
      void'(u_mesh.issue(5'd1, MESH_READ_SHARED, slice_line(2'd0, 3100 + i)));
    end
    wait_quiet();
    for (int i = 0; i < 20; i++) begin
      void'(u_mesh.issue(5'd2, MESH_READ_UNIQUE, slice_line(2'd0, 3100 + i)));
    end
    wait_quiet();
    u_mesh.credit_delay = 0;

    // WriteBack behind a ReadUnique that forwards to the writer
    single(5'd0, MESH_READ_UNIQUE, block_line(300));
    u_mesh.set_modified(5'd0, block_line(300), 1'b1);
    void'(u_mesh.issue(5'd1, MESH_READ_UNIQUE, block_line(300)));
    void'(u_mesh.issue(5'd0, MESH_WRITE_BACK, block_line(300)));
    wait_quiet();

    // WriteBack ahead of the ReadUnique
    single(5'd2, MESH_READ_UNIQUE, block_line(301));
    u_mesh.set_modified(5'd2, block_line(301), 1'b1);
    void'(u_mesh.issue(5'd2, MESH_WRITE_BACK, block_line(301)));
    void'(u_mesh.issue(5'd3, MESH_READ_UNIQUE, block_line(301)));
    wait_quiet();

    // Evict behind a ReadUnique that invalidates the evicting sharer
    void'(u_mesh.issue(5'd4, MESH_READ_SHARED, block_line(302)));
    void'(u_mesh.issue(5'd5, MESH_READ_SHARED, block_line(302)));
    wait_quiet();
    void'(u_mesh.issue(5'd6, MESH_READ_UNIQUE, block_line(302)));
    void'(u_mesh.issue(5'd4, MESH_EVICT, block_line(302)));
    wait_quiet();

    // Evict and WriteBack behind a ReadShared that demotes the owner
    single(5'd7, MESH_READ_UNIQUE, block_line(303));
    u_mesh.set_modified(5'd7, block_line(303), 1'b0);
    single(5'd8, MESH_READ_UNIQUE, block_line(304));
    u_mesh.set_modified(5'd8, block_line(304), 1'b1);
    void'(u_mesh.issue(5'd9, MESH_READ_SHARED, block_line(303)));
    void'(u_mesh.issue(5'd7, MESH_EVICT, block_line(303)));
    void'(u_mesh.issue(5'd10, MESH_READ_SHARED, block_line(304)));
    void'(u_mesh.issue(5'd8, MESH_WRITE_BACK, block_line(304)));
    wait_quiet();

    // The router returns 12 credits beyond the 8 it owes on each output channel and then holds
    // the returns back. The counters saturate at 15, so exactly 15 SnpInv and 15 Comp leave.
    for (int agent = 0; agent < 24; agent++) begin
      void'(u_mesh.issue(5'(agent), MESH_READ_SHARED, block_line(306)));
    end
    wait_quiet();
    u_mesh.credit_delay = 400;
    u_mesh.lend_credits(12);
    wait_cycles(40);
    forwards_before  = u_mesh.forwards;
    responses_before = u_mesh.response_flits;
    void'(u_mesh.issue(5'd30, MESH_READ_UNIQUE, block_line(306)));
    for (int agent = 0; agent < 20; agent++) begin
      void'(u_mesh.issue(5'(agent), MESH_EVICT, block_line(1500 + agent)));
    end
    wait_cycles(300);
    if (u_mesh.forwards - forwards_before != 15) begin
      fail($sformatf("%0d forward flits sent on 20 lent credits, expected 15", u_mesh.forwards - forwards_before));
    end
    if (u_mesh.response_flits - responses_before != 15) begin
      fail($sformatf("%0d response flits sent on 20 lent credits, expected 15",
                     u_mesh.response_flits - responses_before));
    end
    wait_quiet();
    u_mesh.credit_delay = 0;

    // Every agent at one line
    for (int agent = 0; agent < 32; agent++) begin
      void'(u_mesh.issue(5'(agent), (agent % 3 == 0) ? MESH_READ_UNIQUE : MESH_READ_SHARED, block_line(305)));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run spill
  // ------------------------------------------------------------------
  function automatic bit owner_released(input logic [4:0] agent, input int unsigned position);
    for (int slice = 0; slice < 4; slice++) begin
      if (u_mesh.state_of(agent, slice_line(2'(slice), position)) != STATE_INVALID) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_spill();
    logic [LINE_BITS-1:0] owned[8];
    int unsigned          stalled = 0;
    int unsigned          reads_left;
    int unsigned          reads_held;
    int unsigned          comps_before;
    bit                   releases_done;
    bring_up();
    u_memory.read_latency  = 150;
    u_memory.write_latency = 20;

    // Owners for the releases that must reach the escape entry
    for (int i = 0; i < 8; i++) begin
      owned[i] = slice_line(2'd0, 400 + i);
      void'(u_mesh.issue(5'(24 + i), MESH_READ_UNIQUE, owned[i]));
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      u_mesh.set_modified(5'(24 + i), owned[i], 1'b1);
    end

    // 400 reads to slice 0, a tenth of them on three hot lines
    for (int i = 0; i < 400; i++) begin
      if (i % 10 == 5) begin
        void'(u_mesh.issue(5'((i / 10) % 24), MESH_READ_SHARED, slice_line(2'd0, 1000 + (i / 10) % 3)));
      end else begin
        void'(u_mesh.issue(5'(i % 24), MESH_READ_SHARED, slice_line(2'd0, i)));
      end
      if (i == 100) begin
        for (int j = 0; j < 8; j++) begin
          void'(u_mesh.issue(5'(24 + j), (j < 6) ? MESH_WRITE_BACK : MESH_EVICT, owned[j]));
        end
      end
    end

    // Releases finish while most reads still wait
    releases_done = 1'b0;
    for (int i = 0; i < 20000 && !releases_done; i++) begin
      @(posedge clk);
      if (u_mesh.queued() > 0 && u_mesh.request_credits == 0) begin
        stalled++;
      end
      releases_done = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (u_mesh.is_busy(5'(24 + j), owned[j]) || u_mesh.state_of(5'(24 + j), owned[j]) != STATE_INVALID) begin
          releases_done = 1'b0;
        end
      end
    end
    reads_left = u_mesh.outstanding() + u_mesh.queued();
    $display("releases done at cycle %0d with %0d reads outstanding", cycle, reads_left);
    if (reads_left < 60) begin
      fail($sformatf("WriteBack and Evict waited behind the reads: %0d reads left", reads_left));
    end
    wait_quiet();
    $display("cycles with requests held for want of a credit: %0d", stalled);
    if (stalled == 0) begin
      fail("request credits never ran out, so the spill store was not filled");
    end

    // In every slice a WriteBack completes while a read is parked and the reads hold every
    // normal tracker. Half of the reads snoop an owner first.
    for (int slice = 0; slice < 4; slice++) begin
      void'(u_mesh.issue(5'd24, MESH_READ_UNIQUE, slice_line(2'(slice), 420)));
      for (int i = 0; i < 20; i++) begin
        void'(u_mesh.issue(5'd25, MESH_READ_UNIQUE, slice_line(2'(slice), 2000 + i)));
      end
    end
    wait_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      u_mesh.set_modified(5'd24, slice_line(2'(slice), 420), 1'b1);
    end
    u_memory.read_latency = 1500;
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 40; i++) begin
        void'(u_mesh.issue(5'(i % 24), MESH_READ_SHARED, slice_line(2'(slice), 2000 + i)));

        // A second read of an early line, which is parked
        if (i == 5) begin
          void'(u_mesh.issue(5'd30, MESH_READ_SHARED, slice_line(2'(slice), 2005)));
        end

        // Evicts of lines the agent does not hold, back to back behind twelve held reads
        if (i == 11) begin
          wait_cycles(120);
          for (int j = 0; j < 8; j++) begin
            void'(u_mesh.issue(5'd26, MESH_EVICT, slice_line(2'(slice), 2600 + j)));
          end
          wait_cycles(40);
        end
      end
    end
    wait_cycles(600);
    comps_before = u_mesh.comps;
    reads_held   = u_memory.outstanding();
    $display("reads held at the memory with 164 sent to four slices: %0d", reads_held);
    if (reads_held < 60 || reads_held >= 160) begin
      fail($sformatf("%0d reads held at the memory, so the request pools were not filled", reads_held));
    end
    for (int slice = 0; slice < 4; slice++) begin
      void'(u_mesh.issue(5'd24, MESH_WRITE_BACK, slice_line(2'(slice), 420)));
    end
    for (int i = 0; i < 600 && !owner_released(5'd24, 420); i++) begin
      @(posedge clk);
    end
    if (!owner_released(5'd24, 420)) begin
      fail("WriteBack does not complete while the reads hold the request pool");
    end
    if (u_mesh.comps != comps_before + 4) begin
      fail("reads completed before the WriteBacks, so the pools were not held");
    end

    // Second reads wait for the CompAck of the first
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 40; i++) begin
        void'(u_mesh.issue(5'd31, MESH_READ_SHARED, slice_line(2'(slice), 2000 + i)));
      end
    end
    wait_quiet();

    // Reads in trackers 0 to 28 of each slice and a second read of the last line, then an
    // Evict as the last request through the slice before the reads complete. The second read
    // must still wait for the CompAck of the first.
    u_memory.read_latency = 400;
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 29; i++) begin
        void'(u_mesh.issue(5'(i % 24), MESH_READ_SHARED, slice_line(2'(slice), 2100 + i)));
      end
    end
    wait_cycles(200);
    for (int slice = 0; slice < 4; slice++) begin
      void'(u_mesh.issue(5'd31, MESH_READ_SHARED, slice_line(2'(slice), 2128)));
    end
    wait_cycles(40);
    for (int slice = 0; slice < 4; slice++) begin
      void'(u_mesh.issue(5'd26, MESH_EVICT, slice_line(2'(slice), 2700)));
    end
    wait_quiet();
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run stream
  // ------------------------------------------------------------------
  // Next read of a slice in the pool test, from agents in turn
  int unsigned pool_sent[4] = '{0, 0, 0, 0};

  task automatic pool_read(input int slice);
    void'(u_mesh.issue(5'(pool_sent[slice] % 32), MESH_READ_SHARED,
                       slice_line(2'(slice), pool_sent[slice], 20000)));
    pool_sent[slice]++;
  endtask

  // Fifteen reads of slice 0 hold the normal response entries while their CompAcks are held.
  // The read in tracker 6 completes last and must wait, and an Evict still gets its Comp from
  // the escape entry. Every third read is a ReadUnique, so the entries grant mixed states.
  task automatic response_escape();
    logic [LINE_BITS-1:0] lines[16];
    logic [LINE_BITS-1:0] evicted = slice_line(2'd0, 40, 30000);
    bit                   answered;
    u_memory.read_latency = 40;
    foreach (lines[i]) begin
      lines[i] = slice_line(2'd0, i, 30000);
    end
    u_memory.hold = 1'b1;
    foreach (lines[i]) begin
      void'(u_mesh.issue(5'd5, (i % 3 == 0) ? MESH_READ_UNIQUE : MESH_READ_SHARED, lines[i]));
    end
    wait_cycles(100);
    if (u_memory.reads_waiting(2'd0) != 16 || u_memory.trackers_waiting(2'd0) != 16) begin
      fail($sformatf("bench: slice 0 holds %0d MemReads of 16 reads", u_memory.reads_waiting(2'd0)));
    end

    // Grants in order, CompAcks held
    u_mesh.hold_acks = 1'b1;
    for (int tracker = 0; tracker < 16; tracker++) begin
      if (tracker != 6) begin
        u_memory.release_tracker(2'd0, 5'(tracker));
        wait_cycles(8);
      end
    end
    wait_cycles(40);

    // Last read and an Evict
    u_memory.release_tracker(2'd0, 5'd6);
    wait_cycles(40);
    if (!u_mesh.is_busy(5'd5, lines[6])) begin
      fail("sixteenth read of slice 0 granted while fifteen CompAcks are held");
    end
    void'(u_mesh.issue(5'd6, MESH_EVICT, evicted));
    wait_answer(5'd6, evicted, 100, answered);
    if (!answered) begin
      fail("Evict gets no Comp while fifteen reads of its slice wait for CompAck");
    end
    release_holds();
    wait_quiet();
  endtask

  // Reads held at the memory fill slice 0's trackers but 14 and 15, and a WriteBack takes the
  // escape one. A read then takes tracker 14, and an Evict right behind it must take tracker
  // 15 and complete while the other reads are still held.
  task automatic tracker_escape();
    logic [LINE_BITS-1:0] owned   = slice_line(2'd0, 0, 31000);
    logic [LINE_BITS-1:0] read    = slice_line(2'd0, 1, 31000);
    logic [LINE_BITS-1:0] evicted = slice_line(2'd0, 2, 31000);
    bit                   answered;
    single(5'd9, MESH_READ_UNIQUE, owned);
    u_mesh.set_modified(5'd9, owned, 1'b1);

    // Every tracker busy
    u_memory.hold = 1'b1;
    for (int i = 0; i < 31; i++) begin
      void'(u_mesh.issue(5'(i % 8), MESH_READ_SHARED, slice_line(2'd0, 10 + i, 31000)));
    end
    wait_cycles(150);
    void'(u_mesh.issue(5'd9, MESH_WRITE_BACK, owned));
    wait_cycles(60);
    if (u_memory.trackers_waiting(2'd0) != 31) begin
      fail($sformatf("bench: %0d trackers of slice 0 hold MemReads, expected 31", u_memory.trackers_waiting(2'd0)));
    end
    u_memory.release_tracker(2'd0, 5'd14);
    u_memory.release_tracker(2'd0, 5'd15);
    wait_cycles(60);

    // Read and Evict back to back

    void'(u_mesh.issue(5'd10, MESH_READ_SHARED, read));
    void'(u_mesh.issue(5'd11, MESH_EVICT, evicted));
    wait_answer(5'd11, evicted, 100, answered);
    if (!answered) begin
      fail("Evict behind a read that takes the last normal tracker gets no Comp");
    end
    release_holds();
    wait_quiet();
  endtask

  task automatic run_stream();
    longint unsigned first;
    longint unsigned last;
    int unsigned     comps_before;
    bring_up();
    for (int i = 0; i < 256; i++) begin
      void'(u_mesh.issue(5'(i % 32), MESH_READ_SHARED, block_line(4096 + i)));
    end
    first = cycle;
    while (u_mesh.queued() > 0) begin
      @(posedge clk);
    end
    last = cycle;
    wait_quiet();
    $display("256 requests sent in %0d cycles, MemReads per slice %0d %0d %0d %0d", last - first,
             u_model.slice_reads[0], u_model.slice_reads[1], u_model.slice_reads[2], u_model.slice_reads[3]);
    $display("sets read per slice %0d %0d %0d %0d", u_model.sets_read(2'd0), u_model.sets_read(2'd1),
             u_model.sets_read(2'd2), u_model.sets_read(2'd3));
    for (int slice = 0; slice < 4; slice++) begin
      if (u_model.slice_reads[slice] != 64) begin
        fail($sformatf("slice %0d served %0d of 256 consecutive lines, expected 64", slice,
                       u_model.slice_reads[slice]));
      end
      if (u_model.sets_read(2'(slice)) != 64) begin
        fail($sformatf("slice %0d spread 64 consecutive lines over %0d sets, expected 64", slice,
                       u_model.sets_read(2'(slice))));
      end
    end
    if (u_model.victims != 0) begin
      fail($sformatf("%0d victims among 256 consecutive lines, so lines of one block share sets", u_model.victims));
    end
    if (last - first > 320) begin
      fail($sformatf("256 consecutive lines took %0d cycles to enter", last - first));
    end

    // The same stream again while the memory takes no request for 400 cycles
    u_memory.ready_percent = 0;
    for (int i = 0; i < 256; i++) begin
      void'(u_mesh.issue(5'(i % 32), MESH_READ_SHARED, block_line(4352 + i)));
    end
    wait_cycles(400);
    u_memory.ready_percent = 100;
    wait_quiet();

    // Reads to one slice at gaps of 0, 1, 2 and 3 cycles, the gaps filled with reads to the
    // other slices, then more reads until every slice has 40 and its pool is exhausted
    u_memory.read_latency = 2000;
    for (int target = 0; target < 4; target++) begin
      for (int round = 0; round < 3; round++) begin
        for (int gap = 0; gap < 4; gap++) begin
          pool_read(target);
          for (int k = 0; k < gap; k++) begin
            pool_read((target + 1 + k) % 4);
          end
        end
      end
    end
    for (int i = 0; i < 40; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (pool_sent[slice] < 40) begin
          pool_read(slice);
        end
      end
    end
    wait_cycles(600);

    // 31 reads hold distinct trackers and the escape entry stays free for an Evict
    for (int slice = 0; slice < 4; slice++) begin
      if (u_memory.reads_waiting(2'(slice)) != 31) begin
        fail($sformatf("slice %0d holds %0d MemReads with 40 reads sent, expected 31",
                       slice, u_memory.reads_waiting(2'(slice))));
      end
      if (u_memory.trackers_waiting(2'(slice)) != u_memory.reads_waiting(2'(slice))) begin
        fail($sformatf("slice %0d: %0d MemReads outstanding name only %0d trackers", slice,
                       u_memory.reads_waiting(2'(slice)), u_memory.trackers_waiting(2'(slice))));
      end
    end
    comps_before = u_mesh.comps;
    for (int slice = 0; slice < 4; slice++) begin
      void'(u_mesh.issue(5'd31, MESH_EVICT, slice_line(2'(slice), 60, 20000)));
    end
    wait_cycles(200);
    if (u_mesh.comps != comps_before + 4) begin
      fail($sformatf("%0d of 4 Evicts completed while the reads hold every normal tracker",
                     u_mesh.comps - comps_before));
    end
    wait_quiet();
    response_escape();
    tracker_escape();

    // Releases behind a full request pool, from an empty directory
    core_reset(20);
    wait_credits();
    wait_ready();
    set_home_node();
    open_region();
    release_escape();
    u_memory.read_latency   = 95;
    u_memory.write_latency  = 95;
    u_memory.latency_spread = 0;
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Releases and the escape tracker (part of run stream)
  // ------------------------------------------------------------------
  localparam logic [1:0]  ESCAPE_SLICE = 2'd2;
  localparam int unsigned ESCAPE_FIRST = 40000;
  localparam int unsigned ESCAPE_SET   = 10;
  localparam int          RELEASES     = 6;
  localparam int          OTHER_READS  = 12;
  localparam int          ESCAPE_LIMIT = 600;

  // Reads hold the 31 normal trackers of one slice, and releases sent back to back must take the
  // escape tracker in turn. The first two share a set, so the second's lookup waits for the first's
  // directory write and its refusal reaches the top after the first has left the tracker.
  task automatic release_escape();
    logic [4:0]           release_agent[RELEASES]  = '{5'd25, 5'd24, 5'd27, 5'd29, 5'd26, 5'd31};
    logic [3:0]           release_opcode[RELEASES] = '{MESH_EVICT, MESH_WRITE_BACK, MESH_EVICT, MESH_EVICT,
                                                       MESH_WRITE_BACK, MESH_EVICT};
    logic [LINE_BITS-1:0] released[RELEASES];
    logic [LINE_BITS-1:0] others[OTHER_READS];
    int unsigned          comps_before;
    longint unsigned      first;
    int                   releases_left = RELEASES;
    int                   reads_left    = OTHER_READS;
    u_memory.read_latency   = 30;
    u_memory.write_latency  = 20;
    u_memory.latency_spread = 0;
    foreach (released[k]) begin
      released[k] = set_line(ESCAPE_SET + k / 3, ESCAPE_SLICE, k % 3);
    end
    foreach (others[j]) begin
      others[j] = slice_line(ESCAPE_SLICE + 2'(1 + j % 3), j / 3, ESCAPE_FIRST);
    end

    // Holders and former holders of the released lines
    void'(u_mesh.issue(5'd25, MESH_READ_UNIQUE, released[0]));
    void'(u_mesh.issue(5'd24, MESH_READ_UNIQUE, released[1]));
    void'(u_mesh.issue(5'd27, MESH_READ_SHARED, released[2]));
    void'(u_mesh.issue(5'd28, MESH_READ_SHARED, released[2]));
    void'(u_mesh.issue(5'd29, MESH_READ_UNIQUE, released[3]));
    void'(u_mesh.issue(5'd26, MESH_READ_UNIQUE, released[4]));
    void'(u_mesh.issue(5'd31, MESH_READ_SHARED, released[5]));
    wait_quiet();
    void'(u_mesh.issue(5'd30, MESH_READ_UNIQUE, released[3]));
    void'(u_mesh.issue(5'd30, MESH_READ_UNIQUE, released[5]));
    wait_quiet();
    u_mesh.set_modified(5'd25, released[0], 1'b0);
    u_mesh.set_modified(5'd24, released[1], 1'b1);
    u_mesh.set_modified(5'd26, released[4], 1'b0);

    // Normal trackers taken by reads whose MemReads are held. MemWrites and the other slices'
    // MemReads that follow complete as usual.
    u_memory.hold = 1'b1;
    for (int i = 0; i < 31; i++) begin
      void'(u_mesh.issue(5'(i % 24), MESH_READ_SHARED, slice_line(ESCAPE_SLICE, i, ESCAPE_FIRST)));
    end
    for (int i = 0; i < 400 && u_memory.reads_waiting(ESCAPE_SLICE) < 31; i++) begin
      @(posedge clk);
    end
    wait_cycles(20);
    u_memory.hold = 1'b0;
    if (u_memory.reads_waiting(ESCAPE_SLICE) != 31 || u_memory.trackers_waiting(ESCAPE_SLICE) != 31) begin
      fail($sformatf("bench: slice %0d holds %0d MemReads in %0d trackers, expected 31 in 31", ESCAPE_SLICE,
                     u_memory.reads_waiting(ESCAPE_SLICE), u_memory.trackers_waiting(ESCAPE_SLICE)));
    end

    // Releases back to back, then reads of the other slices
    comps_before = u_mesh.comps;
    foreach (released[k]) begin
      void'(u_mesh.issue(release_agent[k], release_opcode[k], released[k]));
    end
    foreach (others[j]) begin
      void'(u_mesh.issue(5'(j), MESH_READ_SHARED, others[j]));
    end
    first = cycle;
    for (int i = 0; i < ESCAPE_LIMIT && (releases_left > 0 || reads_left > 0); i++) begin
      @(posedge clk);
      releases_left = 0;
      reads_left    = 0;
      foreach (released[k]) begin
        releases_left += u_mesh.is_waiting(release_agent[k], released[k]);
      end
      foreach (others[j]) begin
        reads_left += u_mesh.is_waiting(5'(j), others[j]);
      end
    end
    $display("after %0d cycles: %0d of %0d releases and %0d of %0d reads of other slices answered, %0d reads held",
             cycle - first, RELEASES - releases_left, RELEASES, OTHER_READS - reads_left, OTHER_READS,
             u_memory.reads_waiting(ESCAPE_SLICE));
    if (releases_left > 0) begin
      fail($sformatf("%0d of %0d releases get no Comp within %0d cycles while reads hold slice %0d's trackers",
                     releases_left, RELEASES, ESCAPE_LIMIT, ESCAPE_SLICE));
    end
    if (reads_left > 0) begin
      fail($sformatf("%0d of %0d reads of the other slices not granted within %0d cycles", reads_left, OTHER_READS,
                     ESCAPE_LIMIT));
    end
    if (u_mesh.comps != comps_before + RELEASES + OTHER_READS || u_mesh.outstanding() != 31) begin
      fail($sformatf("%0d Comps with %0d requests outstanding, expected %0d with the 31 held reads",
                     u_mesh.comps - comps_before, u_mesh.outstanding(), RELEASES + OTHER_READS));
    end
    release_holds();
    wait_quiet();
  endtask

  // ------------------------------------------------------------------
  // Run core_reset
  // ------------------------------------------------------------------
  task automatic run_core_reset();
    int unsigned forwards_before;
    bring_up();
    random_table();

    // Reset in mid-traffic, then a request and a register access at once
    fork
      random_traffic(600, 60, 16, 500, 12, 1'b1);
    join_none
    wait_cycles(500);
    core_reset(12);
    random_stop = 1'b1;
    void'(u_mesh.issue(5'd3, MESH_READ_SHARED, block_line(510)));
    fork
      u_host.write_register(region_base_address(5), 32'h0000_0123);
    join_none
    wait_cycles(1);
    if (u_mesh.request_credits != 0) begin
      fail("request credits survive a core reset");
    end
    wait_credits();
    wait_quiet();
    wait_ready();
    u_host.check_register(region_base_address(5), 32'h0000_0123);
    u_host.check_register(REG_CONTROL, 32'h0);
    u_host.check_register(REG_DENIED_COUNT, u_model.denied_count);
    set_home_node();
    random_table();

    // Agents dropped their copies with the reset, so lines held before it take no forwards
    forwards_before = u_mesh.forwards;
    for (int i = 0; i < 16; i++) begin
      if (i != 10) begin
        void'(u_mesh.issue(5'(20 + i % 8), MESH_READ_UNIQUE, block_line(500 + i)));
      end
    end
    wait_quiet();
    if (u_mesh.forwards != forwards_before) begin
      fail($sformatf("%0d forwards for lines held only before the core reset", u_mesh.forwards - forwards_before));
    end
    random_stop = 1'b0;
    random_traffic(300, 60, 16, 500, 12, 1'b0);
    wait_quiet();

    // Core reset after the acknowledge, while reg_req is still high
    u_host.hold_after_ack = 30;
    fork
      u_host.write_register(REG_CONTROL, 32'h0000_000B);
    join_none
    while (reg_ack !== 1'b1) begin
      @(posedge clk);
    end
    core_reset(20);
    while (u_host.busy) begin
      @(posedge clk);
    end
    u_host.hold_after_ack = 0;
    wait_credits();
    u_host.check_register(REG_CONTROL, 32'h0);

    // Access raised while the core is in reset is done after it
    @(negedge clk);
    rst_n = 1'b0;
    fork
      u_host.write_register(REG_CONTROL, 32'h0000_000C);
    join_none
    wait_cycles(30);
    @(negedge clk);
    rst_n = 1'b1;
    while (u_host.busy) begin
      @(posedge clk);
    end
    wait_credits();
    u_host.check_register(REG_CONTROL, 32'h0000_000C);
    u_mesh.home_node = 5'd12;

    // Traffic again
    open_region();
    random_traffic(300, 60, 16, 520, 32, 1'b0);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run reg_reset
  // ------------------------------------------------------------------
  task automatic run_reg_reset();
    logic [31:0] previous = 32'h0;
    logic [31:0] value;
    bring_up();
    random_table();
    fork
      random_traffic(4000, 50, 16, 600, 16, 1'b1);
    join_none

    // Each write flips every bit, and the cut moves by half a reg_clk cycle each time
    for (int step = 0; step < 28; step++) begin
      logic [31:0] written = ~previous;
      fork
        u_host.write_register(region_mask_address(7), written);
      join_none
      repeat (step / 2 + 1) @(posedge reg_clk);
      if (step % 2 == 0) begin
        @(negedge reg_clk);
      end else begin
        @(posedge reg_clk);
        #0.3;
      end
      reg_rst_n = 1'b0;
      repeat (3) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      while (u_host.busy) begin
        @(posedge reg_clk);
      end
      u_host.read_register(region_mask_address(7), value);
      if (value !== previous && value !== written) begin
        fail($sformatf("write cut by reg_rst_n left 0x%08h, neither 0x%08h nor 0x%08h", value, previous, written));
      end
      previous = value;
      u_host.check_register(REG_CONTROL, {27'd0, HOME_NODE});
    end

    // A reset between an access with an error and one without, so a stale reg_err would show
    u_host.read_register(12'h020, value, 1'b1);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_host.check_register(REG_ID, ID_VALUE);

    // Errors and clean accesses in turn
    u_host.write_register(REG_ID, 32'h1, 1'b1);
    u_host.check_register(REG_CONTROL, {27'd0, HOME_NODE});
    u_host.read_register(12'h0FC, value, 1'b1);
    u_host.write_register(region_base_address(7), 32'h0000_0777);
    u_host.check_register(region_base_address(7), 32'h0000_0777);
    random_stop = 1'b1;
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run bist
  // ------------------------------------------------------------------
  task automatic pulse_bist_start();
    @(negedge clk);
    bist_start = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
  endtask

  task automatic wait_bist_done();
    for (int i = 0; i < 8000; i++) begin
      @(posedge clk);
      if (bist_done === 1'b1) begin
        $display("BIST done after %0d cycles", i);
        return;
      end
    end
    fail("bist_done does not rise");
  endtask

  // Stuck bits in slice 2 way 1 (map bit 9) and spill SRAM 1 (map bit 17).
  // The patterns name the SRAM instances by pieces that the RTL and the
  // flattened netlists share, so the same run plants them at gate level.
  localparam logic [31:0] FAULT_MAP = 32'h0002_0200;

  function automatic void plant_faults();
    fakeram_256x64_faults::stuck_bit         = 37;
    fakeram_256x64_faults::stuck_value       = 1;
    fakeram_256x64_faults::stuck_address     = -1;
    fakeram_256x64_faults::instance_pattern  = "u_slice2*g_way[1]";
    fakeram_256x128_faults::stuck_bit        = 90;
    fakeram_256x128_faults::stuck_value      = 0;
    fakeram_256x128_faults::stuck_address    = -1;
    fakeram_256x128_faults::instance_pattern = "g_ram[1]";
  endfunction

  function automatic void clear_faults();
    fakeram_256x64_faults::instance_pattern  = "";
    fakeram_256x64_faults::stuck_bit         = -1;
    fakeram_256x128_faults::instance_pattern = "";
    fakeram_256x128_faults::stuck_bit        = -1;
  endfunction

  // Eight requests that region 0 permits, two per slice, on the credits the agents hold
  task automatic hold_after_bist(input int cycles);
    logic [3:0]  opcodes[5] = '{MESH_READ_SHARED, MESH_READ_UNIQUE, MESH_CLEAN_UNIQUE, MESH_WRITE_BACK, MESH_EVICT};
    int unsigned per_slice[4] = '{0, 0, 0, 0};
    int unsigned sent = 0;
    int unsigned quiet = 0;
    if (u_mesh.request_credits < 8) begin
      fail($sformatf("bench: %0d request credits held after BIST, expected 8", u_mesh.request_credits));
    end
    for (int unsigned index = 740; sent < 8; index++) begin
      logic [LINE_BITS-1:0] line = block_line(index);
      if (per_slice[home_slice(line)] < 2) begin
        void'(u_mesh.issue(5'(sent), opcodes[sent % 5], line));
        per_slice[home_slice(line)]++;
        sent++;
      end
    end

    // Watch the ports from the first flit to the given count of cycles after the last one
    for (int i = 0; quiet < cycles; i++) begin
      @(posedge clk);
      if (mesh_fwd_out_valid === 1'b1 || mesh_rsp_out_valid === 1'b1 || mc_req_valid === 1'b1) begin
        fail($sformatf("%s for a request held after BIST, before the core reset",
                       mesh_fwd_out_valid === 1'b1 ? "forward" : mesh_rsp_out_valid === 1'b1 ? "response" :
                       "memory request"));
        return;
      end
      if (u_mesh.queued() == 0 && mesh_req_in_valid !== 1'b1) begin
        quiet++;
      end else if (i > 200) begin
        fail($sformatf("bench: %0d requests after BIST not sent", u_mesh.queued()));
        return;
      end
    end
  endtask

  task automatic run_bist();
    bring_up();
    random_traffic(200, 50, 16, 700, 16, 1'b0);
    wait_quiet();

    // Starts with test_mode low are ignored
    pulse_bist_start();
    u_host.write_register(REG_BIST_CONTROL, 32'h1);
    wait_cycles(200);
    if (bist_done !== 1'b0) begin
      fail("bist_done rose for a start with test_mode low");
    end
    u_host.check_register(REG_STATUS, 32'h01, 32'h0F);
    random_traffic(200, 50, 16, 700, 16, 1'b0);
    wait_quiet();

    // Start by the pin
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    pulse_bist_start();
    u_host.check_register(REG_STATUS, 32'h02, 32'h07);
    wait_bist_done();
    if (bist_fail !== 1'b0) begin
      fail("bist_fail is set on fault-free memories");
    end
    u_host.check_register(REG_STATUS, 32'h04, 32'h0F);
    u_host.check_register(REG_BIST_FAIL_MAP, 32'h0);

    // Start by the register
    u_host.write_register(REG_BIST_CONTROL, 32'h1);
    u_host.check_register(REG_BIST_CONTROL, 32'h0);
    if (bist_done !== 1'b0) begin
      fail("bist_done stays high after a new start");
    end
    wait_bist_done();
    if (bist_fail !== 1'b0) begin
      fail("bist_fail is set on fault-free memories");
    end
    u_host.check_register(REG_STATUS, 32'h04, 32'h0F);

    // Planted faults, started by the pin
    @(negedge clk);
    plant_faults();
    pulse_bist_start();
    u_host.check_register(REG_STATUS, 32'h02, 32'h07);
    if (bist_done !== 1'b0) begin
      fail("bist_done stays high after a new start");
    end
    wait_bist_done();
    if (bist_fail !== 1'b1) begin
      fail("bist_fail is low with stuck bits in slice 2 way 1 and spill SRAM 1");
    end
    u_host.check_register(REG_STATUS, 32'h0C, 32'h0F);
    u_host.check_register(REG_BIST_FAIL_MAP, FAULT_MAP);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) begin
      fail($sformatf("bist_done %b bist_fail %b after a failed BIST, expected both held high", bist_done, bist_fail));
    end
    clear_faults();

    // A clean run after the failed one
    u_host.write_register(REG_BIST_CONTROL, 32'h1);
    u_host.check_register(REG_BIST_CONTROL, 32'h0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("bist_done %b bist_fail %b after a new start, expected both low", bist_done, bist_fail));
    end
    wait_bist_done();
    if (bist_fail !== 1'b0) begin
      fail("bist_fail is set on fault-free memories after a failed BIST");
    end
    u_host.check_register(REG_STATUS, 32'h04, 32'h0F);

    // Requests held until the core reset drops them, then functional traffic again
    @(negedge clk);
    test_mode = 1'b0;
    hold_after_bist(1000);
    core_reset(20);
    wait_cycles(4);
    if (bist_done !== 1'b0) begin
      fail("bist_done stays high after a core reset");
    end
    if (u_mesh.outstanding() != 0 || u_model.outstanding() != 0 || u_memory.outstanding() != 0) begin
      fail("bench: requests held after BIST outlive the core reset");
    end
    wait_ready();
    wait_credits();
    set_home_node();
    open_region();
    random_traffic(400, 60, 16, 720, 32, 1'b0);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run latency
  // ------------------------------------------------------------------
  task automatic run_latency();
    bring_up();
    u_mesh.dirty_percent = 100;
    wait_cycles(300);
    for (int slice = 0; slice < 4; slice++) begin
      logic [LINE_BITS-1:0] line = slice_line(2'(slice), 3, 800);
      single(5'd1, MESH_READ_SHARED, line);
      wait_cycles(60);
      single(5'd2, MESH_READ_SHARED, line);
      wait_cycles(60);
      single(5'd3, MESH_READ_UNIQUE, line);
      wait_cycles(60);
      single(5'd4, MESH_READ_SHARED, line);
      wait_cycles(60);
      single(5'd4, MESH_READ_UNIQUE, line);
      wait_cycles(60);
      single(5'd4, MESH_WRITE_BACK, line);
      wait_cycles(60);
    end
    $display("FIGURE latency_cycles %0d", u_model.max_latency);
    if (u_model.max_latency > 12) begin
      fail($sformatf("latency of %0d cycles exceeds 12", u_model.max_latency));
    end
    if (u_model.latency_count < 20) begin
      fail($sformatf("bench: only %0d latency samples", u_model.latency_count));
    end

    // Each region alone, probed at and beside its bounds by its own world and the next one
    set_region(0, 28'h0, 28'h0, 32'h0, 1'b0);
    for (int region = 0; region < 8; region++) begin
      logic [27:0] base  = 28'(32'h100 * region + 32'h10);
      logic [27:0] limit = base + 28'h20;
      logic [3:0]  world = 4'(region + 4 * (region % 3));
      set_region(region, base, limit, (32'd1 << world) | (32'd1 << (16 + world)), 1'b1);
      void'(u_mesh.issue(5'd1, MESH_READ_SHARED, block_line(4 * (base - 1)), world));
      void'(u_mesh.issue(5'd2, MESH_READ_SHARED, block_line(4 * base), world));
      void'(u_mesh.issue(5'd3, MESH_READ_UNIQUE, block_line(4 * limit + 1), world));
      void'(u_mesh.issue(5'd4, MESH_READ_SHARED, block_line(4 * (limit + 1)), world));
      void'(u_mesh.issue(5'd5, MESH_READ_SHARED, block_line(4 * base + 2), world + 4'd1));
      void'(u_mesh.issue(5'd6, MESH_READ_UNIQUE, block_line(4 * base + 3), world ^ 4'd8));
      wait_quiet();
      u_host.write_register(region_enable_address(region), 32'h0);
    end
    if (u_model.denied_count != 32) begin
      fail($sformatf("bench: %0d requests denied by the model, expected 32", u_model.denied_count));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run workload
  // ------------------------------------------------------------------
  localparam int WORKLOAD_LINES  = 512;
  localparam int WORKLOAD_SETTLE = 600;
  localparam int WORKLOAD_WINDOW = 8000;
  localparam int IDLE_WINDOW     = 1000;

  task automatic run_workload();
    int unsigned     next = 0;
    int unsigned     sent_at_start;
    int unsigned     sent_at_end;
    realtime         full_start;
    realtime         full_end;
    realtime         idle_start;
    realtime         idle_end;
    longint unsigned window_start;
    bring_up();

    // Warm-up to Shared lines
    for (int i = 0; i < WORKLOAD_LINES; i++) begin
      void'(u_mesh.issue(5'(i % 32), MESH_READ_SHARED, block_line(8192 + i)));
    end
    wait_quiet();

    // Steady state
    for (int i = 0; i < WORKLOAD_SETTLE + WORKLOAD_WINDOW; i++) begin
      @(posedge clk);
      if (i == WORKLOAD_SETTLE) begin
        sent_at_start = u_mesh.requests_sent;
        full_start    = $realtime;
        window_start  = cycle;
      end
      while (u_mesh.queued() < 2) begin
        logic [LINE_BITS-1:0] line  = block_line(8192 + next % WORKLOAD_LINES);
        logic [4:0]           agent = 5'((next / WORKLOAD_LINES + next) % 32);
        next++;
        if (!u_mesh.is_busy(agent, line)) begin
          void'(u_mesh.issue(agent, MESH_READ_SHARED, line));
        end
      end
    end
    sent_at_end = u_mesh.requests_sent;
    full_end    = $realtime;
    $display("FIGURE requests_per_cycle %0.4f",
             real'(sent_at_end - sent_at_start) / real'(cycle - window_start));

    // Idle phase
    u_mesh.issue_queue.delete();
    wait_quiet();
    wait_cycles(50);
    idle_start = $realtime;
    wait_cycles(IDLE_WINDOW);
    idle_end = $realtime;
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run random
  // ------------------------------------------------------------------
  task automatic run_random();
    bring_up();
    random_table();
    u_memory.read_latency   = 20;
    u_memory.write_latency  = 20;
    u_memory.latency_spread = 120;
    u_memory.ready_percent  = 70;
    u_mesh.credit_spread    = 3;
    u_mesh.dirty_percent    = 50;

    // Six lines on each of two sets per slice, so that ways fill and victims meet traffic
    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 11; set < 13; set++) begin
        for (int position = 0; position < 6; position++) begin
          line_pool.push_back(set_line(set, 2'(slice), position));
        end
      end
    end
    random_traffic(3000, 60, 12, 900, 16, 1'b1);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Test selection
  // ------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "opcodes":    run_opcodes();
      "victims":    run_victims();
      "collide":    run_collide();
      "spill":      run_spill();
      "stream":     run_stream();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "bist":       run_bist();
      "latency":    run_latency();
      "workload":   run_workload();
      "random":     run_random();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule

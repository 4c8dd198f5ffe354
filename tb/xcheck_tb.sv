// =====================================================================
// xcheck_tb.sv: four-state check of the control outputs
// =====================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ha_pkg::*;

  localparam real PERIOD_NS     = 1.1765;
  localparam real REG_PERIOD_NS = 10.01;

  localparam int RESET_CYCLES   = 20;
  localparam int REQUESTS       = 64;
  localparam int MAX_CYCLES     = 3000;
  localparam int MEMORY_LATENCY = 30;
  localparam int AGENTS_USED    = 32;
  localparam int LINES_USED     = 40;

  // rst_n reaches the registers through three flops and the slice's
  // input register, so sampling starts once that has passed.
  localparam int SETTLE_CYCLES  = 8;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = !clk;
  always #(REG_PERIOD_NS / 2) reg_clk = !reg_clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------
  logic                 mesh_req_in_valid   = 1'b0;
  logic [FLIT_BITS-1:0] mesh_req_in_flit    = '0;
  logic                 mesh_req_in_credit;
  logic                 mesh_rsp_in_valid   = 1'b0;
  logic [FLIT_BITS-1:0] mesh_rsp_in_flit    = '0;
  logic                 mesh_rsp_in_credit;
  logic                 mesh_fwd_out_valid;
  logic [FLIT_BITS-1:0] mesh_fwd_out_flit;
  logic                 mesh_fwd_out_credit = 1'b0;
  logic                 mesh_rsp_out_valid;
  logic [FLIT_BITS-1:0] mesh_rsp_out_flit;
  logic                 mesh_rsp_out_credit = 1'b0;
  logic                 mc_req_valid;
  logic                 mc_req_ready        = 1'b0;
  logic [95:0]          mc_req_data;
  logic                 mc_cpl_valid        = 1'b0;
  logic                 mc_cpl_ready;
  logic [31:0]          mc_cpl_data         = '0;
  logic                 reg_req             = 1'b0;
  logic                 reg_ack;
  logic                 reg_write           = 1'b0;
  logic [11:0]          reg_addr            = '0;
  logic [31:0]          reg_wdata           = '0;
  logic [31:0]          reg_rdata;
  logic                 reg_err;
  logic                 scan_en             = 1'b0;
  logic                 test_mode           = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in           = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                 bist_start          = 1'b0;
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

  // ------------------------------------------------------------------
  // Unknown sampling
  // ------------------------------------------------------------------
  bit checking     = 1'b0;
  bit reg_checking = 1'b0;
  int samples      = 0;
  int unknowns     = 0;
  string first_unknown = "";

  function automatic void sample(string name, bit unknown);
    samples++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("unknown: %s at clk cycle %0d", name, cycle);
      end
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s at clk cycle %0d", name, cycle);
      end
    end
  endfunction

  // Payloads count only while their valid is high
  `define XCHECK(signal) sample(`"signal`", $isunknown(signal));
  `define XCHECK_WHEN(valid, signal) if (valid === 1'b1) sample(`"signal`", $isunknown(signal));

  `define XCHECK_SLICE(index) \
    `XCHECK(dut.u_slice``index``.scan_out) \
    `XCHECK(dut.u_slice``index``.req_credit) \
    `XCHECK(dut.u_slice``index``.verdict_valid) \
    `XCHECK_WHEN(dut.u_slice``index``.verdict_valid, dut.u_slice``index``.verdict) \
    `XCHECK(dut.u_slice``index``.retire.request_valid) \
    `XCHECK(dut.u_slice``index``.retire.moved_valid) \
    `XCHECK(dut.u_slice``index``.retire.response_valid) \
    `XCHECK_WHEN(dut.u_slice``index``.retire.request_valid, dut.u_slice``index``.retire.request_index) \
    `XCHECK_WHEN(dut.u_slice``index``.retire.moved_valid, dut.u_slice``index``.retire.moved_index) \
    `XCHECK_WHEN(dut.u_slice``index``.retire.response_valid, dut.u_slice``index``.retire.response_index) \
    `XCHECK(dut.u_slice``index``.pool_status) \
    `XCHECK(dut.u_slice``index``.mem_req_valid) \
    `XCHECK_WHEN(dut.u_slice``index``.mem_req_valid, dut.u_slice``index``.mem_req) \
    `XCHECK(dut.u_slice``index``.fwd_valid) \
    `XCHECK_WHEN(dut.u_slice``index``.fwd_valid, dut.u_slice``index``.fwd) \
    `XCHECK(dut.u_slice``index``.rsp_valid) \
    `XCHECK_WHEN(dut.u_slice``index``.rsp_valid, dut.u_slice``index``.rsp) \
    `XCHECK(dut.u_slice``index``.ready) \
    `XCHECK(dut.u_slice``index``.parity_error) \
    `XCHECK(dut.u_slice``index``.bist_done) \
    `XCHECK(dut.u_slice``index``.bist_fail)

  always @(posedge clk) begin
    if (checking) begin
      `XCHECK(mesh_req_in_credit)
      `XCHECK(mesh_rsp_in_credit)
      `XCHECK(mesh_fwd_out_valid)
      `XCHECK_WHEN(mesh_fwd_out_valid, mesh_fwd_out_flit)
      `XCHECK(mesh_rsp_out_valid)
      `XCHECK_WHEN(mesh_rsp_out_valid, mesh_rsp_out_flit)
      `XCHECK(mc_req_valid)
      `XCHECK_WHEN(mc_req_valid, mc_req_data)
      `XCHECK(mc_cpl_ready)
      `XCHECK(scan_out)
      `XCHECK(bist_done)
      `XCHECK(bist_fail)
      `XCHECK_SLICE(0)
      `XCHECK_SLICE(1)
      `XCHECK_SLICE(2)
      `XCHECK_SLICE(3)
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checking) begin
      `XCHECK(reg_ack)
      `XCHECK(reg_err)
      `XCHECK_WHEN(reg_ack, reg_rdata)
    end
  end

  // ------------------------------------------------------------------
  // Register host
  // ------------------------------------------------------------------
  bit register_errors = 1'b0;

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
    end
    rdata = reg_rdata;
    if (reg_err !== 1'b0) begin
      register_errors = 1'b1;
    end
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Request source
  // ------------------------------------------------------------------
  bit enabled       = 1'b0;
  int req_credits   = 0;
  int rsp_credits   = 0;
  int requests_sent = 0;

  // Agent and line run through cycles of 32 and 40, so no agent repeats
  // a line within the run. Every eighth request comes from a world that
  // no region admits, and one request has an illegal opcode.
  function automatic logic [FLIT_BITS-1:0] request_flit(int index);
    logic [FLIT_BITS-1:0] flit;
    logic [39:0]          address;
    logic [3:0]           opcode;
    logic [3:0]           world;
    address = 40'(index % LINES_USED) << 10;
    case (index % 6)
      0, 3:    opcode = MESH_READ_SHARED;
      1:       opcode = MESH_READ_UNIQUE;
      2:       opcode = MESH_CLEAN_UNIQUE;
      4:       opcode = MESH_WRITE_BACK;
      default: opcode = MESH_EVICT;
    endcase
    if (index == 13) begin
      opcode = 4'd7;
    end
    world = (index % 8 == 7) ? 4'd5 : 4'd1;
    flit = '0;
    flit[FLIT_OPCODE_LSB +: 4]        = opcode;
    flit[FLIT_WORLD_LSB +: 4]         = world;
    flit[FLIT_SOURCE_LSB +: 5]        = 5'(index % AGENTS_USED);
    flit[FLIT_TXN_LSB +: TXN_BITS]    = TXN_BITS'(index);
    flit[FLIT_ADDR_LSB +: 40]         = address;
    return flit;
  endfunction

  always @(posedge clk) begin
    if (rst_n && mesh_req_in_credit === 1'b1) begin
      req_credits <= req_credits + 1 - int'(mesh_req_in_valid);
    end else if (mesh_req_in_valid) begin
      req_credits <= req_credits - 1;
    end
  end

  always @(posedge clk) begin
    mesh_req_in_valid <= 1'b0;
    if (enabled && requests_sent < REQUESTS && req_credits > int'(mesh_req_in_valid)) begin
      mesh_req_in_valid <= 1'b1;
      mesh_req_in_flit  <= request_flit(requests_sent);
      requests_sent     <= requests_sent + 1;
    end
  end

  // ------------------------------------------------------------------
  // Agents: CompAck for each grant, SnpResp for each forward
  // ------------------------------------------------------------------
  logic [FLIT_BITS-1:0] answers [$];
  int grants    = 0;
  int errors    = 0;
  int forwards  = 0;
  int answered  = 0;

  always @(posedge clk) begin
    logic [FLIT_BITS-1:0] answer;
    if (rst_n && mesh_rsp_out_valid === 1'b1) begin
      if (mesh_rsp_out_flit[FLIT_OPCODE_LSB +: 4] == MESH_ERR) begin
        errors <= errors + 1;
      end else begin
        grants <= grants + 1;
        if (mesh_rsp_out_flit[FLIT_STATE_LSB +: 2] != STATE_INVALID) begin
          answer = '0;
          answer[FLIT_OPCODE_LSB +: 4] = MESH_COMP_ACK;
          answer[FLIT_SOURCE_LSB +: 5] = mesh_rsp_out_flit[FLIT_TARGET_LSB +: 5];
          answer[FLIT_TAG_LSB +: 12]   = mesh_rsp_out_flit[FLIT_TAG_LSB +: 12];
          answers.push_back(answer);
        end
      end
    end
    if (rst_n && mesh_fwd_out_valid === 1'b1) begin
      forwards <= forwards + 1;
      answer = '0;
      answer[FLIT_OPCODE_LSB +: 4] = MESH_SNP_RESP;
      answer[FLIT_SOURCE_LSB +: 5] = mesh_fwd_out_flit[FLIT_TARGET_LSB +: 5];
      answer[FLIT_STATE_LSB]       = mesh_fwd_out_flit[FLIT_TAG_LSB + 2];
      answer[FLIT_TAG_LSB +: 12]   = mesh_fwd_out_flit[FLIT_TAG_LSB +: 12];
      answers.push_back(answer);
    end
  end

  always @(posedge clk) begin
    if (rst_n && mesh_rsp_in_credit === 1'b1) begin
      rsp_credits <= rsp_credits + 1 - int'(mesh_rsp_in_valid);
    end else if (mesh_rsp_in_valid) begin
      rsp_credits <= rsp_credits - 1;
    end
  end

  always @(posedge clk) begin
    mesh_rsp_in_valid <= 1'b0;
    if (answers.size() > 0 && rsp_credits > int'(mesh_rsp_in_valid)) begin
      mesh_rsp_in_valid <= 1'b1;
      mesh_rsp_in_flit  <= answers.pop_front();
      answered          <= answered + 1;
    end
  end

  // ------------------------------------------------------------------
  // Router credits: eight at the start, then one per flit taken
  // ------------------------------------------------------------------
  int fwd_owed = 0;
  int rsp_owed = 0;

  always @(posedge clk) begin
    mesh_fwd_out_credit <= 1'b0;
    mesh_rsp_out_credit <= 1'b0;
    if (rst_n) begin
      if (fwd_owed > 0) begin
        mesh_fwd_out_credit <= 1'b1;
      end
      if (rsp_owed > 0) begin
        mesh_rsp_out_credit <= 1'b1;
      end
      fwd_owed <= fwd_owed - int'(fwd_owed > 0) + int'(mesh_fwd_out_valid === 1'b1);
      rsp_owed <= rsp_owed - int'(rsp_owed > 0) + int'(mesh_rsp_out_valid === 1'b1);
    end
  end

  // ------------------------------------------------------------------
  // Memory controller: fixed latency, one completion per cycle
  // ------------------------------------------------------------------
  logic [11:0] pending_tag [$];
  int          pending_due [$];
  int          memory_requests = 0;

  always @(posedge clk) begin
    mc_req_ready <= rst_n;
    if (rst_n && mc_req_valid === 1'b1 && mc_req_ready) begin
      pending_tag.push_back(mc_req_data[18:7]);
      pending_due.push_back(cycle + MEMORY_LATENCY + memory_requests % 7);
      memory_requests <= memory_requests + 1;
    end
    if (mc_cpl_valid && mc_cpl_ready === 1'b1) begin
      mc_cpl_valid <= 1'b0;
    end
    if ((!mc_cpl_valid || mc_cpl_ready === 1'b1) && pending_due.size() > 0 && pending_due[0] <= cycle) begin
      mc_cpl_valid <= 1'b1;
      mc_cpl_data  <= {20'd0, pending_tag.pop_front()};
      void'(pending_due.pop_front());
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    logic [31:0] rdata;
    bit          passed;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    fwd_owed = 8;
    rsp_owed = 8;

    @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_checking = 1'b1;

    // Region 0 admits worlds 0 and 1 over the low 1 TB
    register_access(1'b0, 12'h000, 32'd0, rdata);
    if (rdata !== 32'h4348_4101) begin
      register_errors = 1'b1;
    end
    register_access(1'b1, 12'h100, 32'h0000_0000, rdata);
    register_access(1'b1, 12'h104, 32'h0FFF_FFFF, rdata);
    register_access(1'b1, 12'h108, 32'h0003_0003, rdata);
    register_access(1'b1, 12'h10C, 32'h0000_0001, rdata);
    enabled = 1'b1;

    while (cycle < MAX_CYCLES && !(requests_sent == REQUESTS && grants + errors == REQUESTS && answers.size() == 0)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    // Status read after the traffic
    register_access(1'b0, 12'h018, 32'd0, rdata);

    $display("traffic: %0d requests, %0d Comp, %0d Err, %0d forwards, %0d memory requests, %0d answers",
             requests_sent, grants, errors, forwards, memory_requests, answered);
    passed = 1'b1;
    if (unknowns > 0) begin
      $error("FAIL check-xprop: %0d unknown of %0d samples, first %s", unknowns, samples, first_unknown);
      passed = 1'b0;
    end else if (grants + errors != REQUESTS) begin
      $error("FAIL check-xprop: %0d of %0d requests answered by cycle %0d", grants + errors, REQUESTS, cycle);
      passed = 1'b0;
    end else if (register_errors) begin
      $error("FAIL check-xprop: register set-up failed");
      passed = 1'b0;
    end
    if (passed) begin
      $display("PASS check-xprop: 0 unknown of %0d samples over %0d clk cycles, %0d requests answered",
               samples, cycle, REQUESTS);
    end
    $finish;
  end

endmodule

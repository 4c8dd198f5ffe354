// =====================================================================
// bist_netlist_tb.sv: memory BIST run on a gate-level netlist
// =====================================================================

`timescale 1ns/1ps

module bist_netlist_tb;

  // March C- makes ten accesses to each of 256 words
  localparam int MIN_CYCLES     = 2560;
  localparam int MAX_CYCLES     = 2600;
  localparam int TIMEOUT_CYCLES = 10000;
  localparam int HOLD_CYCLES    = 16;

`ifdef BIST_NETLIST_TOP
  localparam int FAIL_BITS = 1;
`else
  localparam int FAIL_BITS = 4;
`endif

  logic                 clk = 1'b0;
  logic                 reg_clk = 1'b0;
  logic                 reset = 1'b1;
  logic                 bist_start = 1'b0;
  wire                  bist_done;
  wire  [FAIL_BITS-1:0] bist_fail;

  // Core clock 1.1765 ns, register clock 10 ns
  always #0.58825 clk = !clk;
  always #5 reg_clk = !reg_clk;

  // Device in BIST mode
`ifdef BIST_NETLIST_TOP
  creuse_ha dut (
    .clk                 (clk),
    .rst_n               (!reset),
    .reg_clk             (reg_clk),
    .reg_rst_n           (!reset),
    .mesh_req_in_valid   (1'b0),
    .mesh_req_in_flit    ('0),
    .mesh_rsp_in_valid   (1'b0),
    .mesh_rsp_in_flit    ('0),
    .mesh_fwd_out_credit (1'b0),
    .mesh_rsp_out_credit (1'b0),
    .mc_req_ready        (1'b0),
    .mc_cpl_valid        (1'b0),
    .mc_cpl_data         ('0),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            ('0),
    .reg_wdata           ('0),
    .scan_en             (1'b0),
    .test_mode           (1'b1),
    .scan_in             ('0),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );
`else
  ha_slice dut (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (1'b0),
    .test_mode      (1'b1),
    .scan_in        ('0),
    .wake           (1'b0),
    .req_valid      (1'b0),
    .req            ('0),
    .req_restart    (1'b0),
    .mem_req_credit (1'b0),
    .cpl_valid      (1'b0),
    .cpl_tracker    ('0),
    .fwd_credit     (1'b0),
    .rsp_credit     (1'b0),
    .rsp_in_valid   (1'b0),
    .rsp_in         ('0),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );
`endif

  initial begin
    int cycles;
    int held;

    // Reset, then a start pulse of four cycles
    repeat (16) @(negedge clk);
    reset = 1'b0;
    repeat (16) @(negedge clk);
    bist_start = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (cycles == 4) begin
        bist_start = 1'b0;
      end
    end

    if (bist_done !== 1'b1) begin
      $error("FAIL check-bist-netlist: bist_done is %b after %0d cycles", bist_done, cycles);
      $finish;
    end

    // Done and the result must hold
    held = 0;
    while (held < HOLD_CYCLES && bist_done === 1'b1 && !$isunknown(bist_fail)) begin
      @(negedge clk);
      held++;
    end

    if (held < HOLD_CYCLES) begin
      $error("FAIL check-bist-netlist: bist_done %b, bist_fail %b, %0d cycles after done",
             bist_done, bist_fail, held);
    end else if (bist_fail !== '0) begin
      $error("FAIL check-bist-netlist: bist_fail %b after %0d cycles", bist_fail, cycles);
    end else if (cycles < MIN_CYCLES || cycles > MAX_CYCLES) begin
      $error("FAIL check-bist-netlist: done after %0d cycles, outside %0d to %0d",
             cycles, MIN_CYCLES, MAX_CYCLES);
    end else begin
      $display("PASS check-bist-netlist: bist_done after %0d cycles (%0d to %0d), bist_fail %b",
               cycles, MIN_CYCLES, MAX_CYCLES, bist_fail);
    end
    $finish;
  end

endmodule

// =====================================================================
// creuse_ha.sv: Creuse-HA home agent top level
// =====================================================================

module creuse_ha
  import ha_pkg::*;
#(
  // Kept at the slice default, which the slices take without an override
  // verilator lint_off UNUSEDPARAM
  parameter int REQUEST_TRACKERS = 32
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   mesh_req_in_valid,
  input  logic [FLIT_BITS-1:0]   mesh_req_in_flit,
  output logic                   mesh_req_in_credit,
  input  logic                   mesh_rsp_in_valid,
  input  logic [FLIT_BITS-1:0]   mesh_rsp_in_flit,
  output logic                   mesh_rsp_in_credit,
  output logic                   mesh_fwd_out_valid,
  output logic [FLIT_BITS-1:0]   mesh_fwd_out_flit,
  input  logic                   mesh_fwd_out_credit,
  output logic                   mesh_rsp_out_valid,
  output logic [FLIT_BITS-1:0]   mesh_rsp_out_flit,
  input  logic                   mesh_rsp_out_credit,

  output logic                   mc_req_valid,
  input  logic                   mc_req_ready,
  output logic [95:0]            mc_req_data,
  input  logic                   mc_cpl_valid,
  output logic                   mc_cpl_ready,
  input  logic [31:0]            mc_cpl_data,

  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_err,

  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail
);

  localparam int REGIONS = 8;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic core_reset;
  logic port_reset;
  logic port_core_reset;

  rst_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (core_reset)
  );

  rst_sync u_port_reset_sync (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .reset      (port_reset)
  );

  rst_sync u_port_core_reset_sync (
    .clk        (clk),
    .reset_n_in (reg_rst_n),
    .reset      (port_core_reset)
  );

  // Each unit and slice takes the core reset from a register of its own,
  // so no single flop drives every synchronous reset of the top. The
  // depth stays one stage after the synchronizer, which lets the outputs
  // fall on the third rising edge after rst_n falls.
  logic [SLICES-1:0] slice_reset;
  logic              status_reset;
  logic              ingress_reset;
  logic              check_reset;
  logic              steer_reset;
  logic              egress_reset;
  logic              memory_reset;
  logic              file_reset;
  logic              access_reset;
  logic              bist_reset;

  always_ff @(posedge clk) begin
    slice_reset   <= {SLICES{core_reset}};
    status_reset  <= core_reset;
    ingress_reset <= core_reset;
    check_reset   <= core_reset;
    steer_reset   <= core_reset;
    egress_reset  <= core_reset;
    memory_reset  <= core_reset;
    file_reset    <= core_reset;
    access_reset  <= core_reset;
    bist_reset    <= core_reset;
  end

  // ------------------------------------------------------------------
  // Slice boundary nets
  // ------------------------------------------------------------------
  logic [SLICES-1:0] slice_wake;
  logic [SLICES-1:0] slice_req_valid;
  request_t          slice_req [SLICES];
  logic [SLICES-1:0] slice_req_restart;
  logic [SLICES-1:0] slice_req_credit;
  logic [SLICES-1:0] slice_verdict_valid;
  verdict_t          slice_verdict [SLICES];
  retire_t           slice_retire [SLICES];
  pool_status_t      slice_pool [SLICES];
  logic [SLICES-1:0] slice_mem_req_valid;
  mem_request_t      slice_mem_req [SLICES];
  logic [SLICES-1:0] slice_mem_req_credit;
  logic [SLICES-1:0] slice_cpl_valid;
  logic [4:0]        slice_cpl_tracker [SLICES];
  logic [SLICES-1:0] slice_fwd_valid;
  forward_t          slice_fwd [SLICES];
  logic [SLICES-1:0] slice_fwd_credit;
  logic [SLICES-1:0] slice_rsp_valid;
  response_t         slice_rsp [SLICES];
  logic [SLICES-1:0] slice_rsp_credit;
  logic [SLICES-1:0] slice_rsp_in_valid;
  response_in_t      slice_rsp_in [SLICES];
  logic [SLICES-1:0] slice_ready;
  logic [SLICES-1:0] slice_parity_error;
  logic [SLICES-1:0] slice_bist_start;
  logic [SLICES-1:0] slice_bist_done;
  logic [3:0]        slice_bist_fail [SLICES];

  // ------------------------------------------------------------------
  // Root clock gate of the bands
  // ------------------------------------------------------------------
  localparam logic [2:0] BAND_TAIL = 3'd7;

  logic             allowed_valid;
  logic             error_valid;
  logic             denied;
  logic             ingress_busy;
  logic             steer_busy;
  logic             egress_busy;
  logic             memory_busy;
  logic             access_seen;
  logic             band_wake;
  logic             band_busy;
  logic [2:0]       band_tail;
  logic             band_enable;
  logic             band_clk;
  logic [SLICES-1:0] slice_retired;

  for (genvar s = 0; s < SLICES; s++) begin : g_retired
    assign slice_retired[s] = slice_retire[s].request_valid || slice_retire[s].moved_valid ||
                              slice_retire[s].response_valid;
  end

  // Pulses that the ungated input and boundary registers take this cycle.
  // They reach only the enable and tail flops, through as few gates as
  // possible, because they come from the far slices late in the cycle.
  assign band_wake = mesh_req_in_valid || mesh_rsp_in_valid || mesh_fwd_out_credit || mesh_rsp_out_credit ||
                     (slice_verdict_valid != '0) || (slice_req_credit != '0) || (slice_retired != '0) ||
                     (slice_fwd_valid != '0) || (slice_rsp_valid != '0) || (slice_mem_req_valid != '0) ||
                     (slice_parity_error != '0);

  // Work held in registers, as each unit's busy flag registered a cycle
  // late. A pulse taken by a boundary register shows here two cycles
  // later, which the tail covers.
  assign band_busy = ingress_busy || allowed_valid || error_valid || denied || steer_busy ||
                     egress_busy || memory_busy || access_seen || core_reset;

  // The gate stays open a few cycles after the last work, so that status
  // registers that follow the queues settle before the clock stops.
  always_ff @(posedge clk) begin
    if (band_wake || band_busy) begin
      band_tail <= BAND_TAIL;
    end else if (band_tail != 3'd0) begin
      band_tail <= band_tail - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    band_enable <= band_wake || band_busy || (band_tail != 3'd0) || test_mode;
  end

  clock_gate u_band_clock_gate (
    .clk         (clk),
    .enable      (band_enable),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------
  ha_slice u_slice0 (
    .clk            (clk),
    .rst            (slice_reset[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0]),
    .wake           (slice_wake[0]),
    .req_valid      (slice_req_valid[0]),
    .req            (slice_req[0]),
    .req_restart    (slice_req_restart[0]),
    .req_credit     (slice_req_credit[0]),
    .verdict_valid  (slice_verdict_valid[0]),
    .verdict        (slice_verdict[0]),
    .retire         (slice_retire[0]),
    .pool_status    (slice_pool[0]),
    .mem_req_valid  (slice_mem_req_valid[0]),
    .mem_req        (slice_mem_req[0]),
    .mem_req_credit (slice_mem_req_credit[0]),
    .cpl_valid      (slice_cpl_valid[0]),
    .cpl_tracker    (slice_cpl_tracker[0]),
    .fwd_valid      (slice_fwd_valid[0]),
    .fwd            (slice_fwd[0]),
    .fwd_credit     (slice_fwd_credit[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp            (slice_rsp[0]),
    .rsp_credit     (slice_rsp_credit[0]),
    .rsp_in_valid   (slice_rsp_in_valid[0]),
    .rsp_in         (slice_rsp_in[0]),
    .ready          (slice_ready[0]),
    .parity_error   (slice_parity_error[0]),
    .bist_start     (slice_bist_start[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[0])
  );

  ha_slice u_slice1 (
    .clk            (clk),
    .rst            (slice_reset[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5]),
    .wake           (slice_wake[1]),
    .req_valid      (slice_req_valid[1]),
    .req            (slice_req[1]),
    .req_restart    (slice_req_restart[1]),
    .req_credit     (slice_req_credit[1]),
    .verdict_valid  (slice_verdict_valid[1]),
    .verdict        (slice_verdict[1]),
    .retire         (slice_retire[1]),
    .pool_status    (slice_pool[1]),
    .mem_req_valid  (slice_mem_req_valid[1]),
    .mem_req        (slice_mem_req[1]),
    .mem_req_credit (slice_mem_req_credit[1]),
    .cpl_valid      (slice_cpl_valid[1]),
    .cpl_tracker    (slice_cpl_tracker[1]),
    .fwd_valid      (slice_fwd_valid[1]),
    .fwd            (slice_fwd[1]),
    .fwd_credit     (slice_fwd_credit[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp            (slice_rsp[1]),
    .rsp_credit     (slice_rsp_credit[1]),
    .rsp_in_valid   (slice_rsp_in_valid[1]),
    .rsp_in         (slice_rsp_in[1]),
    .ready          (slice_ready[1]),
    .parity_error   (slice_parity_error[1]),
    .bist_start     (slice_bist_start[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[1])
  );

  ha_slice u_slice2 (
    .clk            (clk),
    .rst            (slice_reset[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10]),
    .wake           (slice_wake[2]),
    .req_valid      (slice_req_valid[2]),
    .req            (slice_req[2]),
    .req_restart    (slice_req_restart[2]),
    .req_credit     (slice_req_credit[2]),
    .verdict_valid  (slice_verdict_valid[2]),
    .verdict        (slice_verdict[2]),
    .retire         (slice_retire[2]),
    .pool_status    (slice_pool[2]),
    .mem_req_valid  (slice_mem_req_valid[2]),
    .mem_req        (slice_mem_req[2]),
    .mem_req_credit (slice_mem_req_credit[2]),
    .cpl_valid      (slice_cpl_valid[2]),
    .cpl_tracker    (slice_cpl_tracker[2]),
    .fwd_valid      (slice_fwd_valid[2]),
    .fwd            (slice_fwd[2]),
    .fwd_credit     (slice_fwd_credit[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp            (slice_rsp[2]),
    .rsp_credit     (slice_rsp_credit[2]),
    .rsp_in_valid   (slice_rsp_in_valid[2]),
    .rsp_in         (slice_rsp_in[2]),
    .ready          (slice_ready[2]),
    .parity_error   (slice_parity_error[2]),
    .bist_start     (slice_bist_start[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[2])
  );

  ha_slice u_slice3 (
    .clk            (clk),
    .rst            (slice_reset[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15]),
    .wake           (slice_wake[3]),
    .req_valid      (slice_req_valid[3]),
    .req            (slice_req[3]),
    .req_restart    (slice_req_restart[3]),
    .req_credit     (slice_req_credit[3]),
    .verdict_valid  (slice_verdict_valid[3]),
    .verdict        (slice_verdict[3]),
    .retire         (slice_retire[3]),
    .pool_status    (slice_pool[3]),
    .mem_req_valid  (slice_mem_req_valid[3]),
    .mem_req        (slice_mem_req[3]),
    .mem_req_credit (slice_mem_req_credit[3]),
    .cpl_valid      (slice_cpl_valid[3]),
    .cpl_tracker    (slice_cpl_tracker[3]),
    .fwd_valid      (slice_fwd_valid[3]),
    .fwd            (slice_fwd[3]),
    .fwd_credit     (slice_fwd_credit[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp            (slice_rsp[3]),
    .rsp_credit     (slice_rsp_credit[3]),
    .rsp_in_valid   (slice_rsp_in_valid[3]),
    .rsp_in         (slice_rsp_in[3]),
    .ready          (slice_ready[3]),
    .parity_error   (slice_parity_error[3]),
    .bist_start     (slice_bist_start[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[3])
  );

  // The top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  // ------------------------------------------------------------------
  // Slice status registers
  // ------------------------------------------------------------------
  logic [SLICES-1:0] ready_seen;
  logic              slices_ready;
  logic [SLICES-1:0] parity_seen;

  always_ff @(posedge clk) begin
    if (status_reset) begin
      ready_seen   <= '0;
      slices_ready <= 1'b0;
      parity_seen  <= '0;
    end else begin
      ready_seen   <= slice_ready;
      slices_ready <= (ready_seen == '1);
      parity_seen  <= slice_parity_error;
    end
  end

  // ------------------------------------------------------------------
  // Mesh ingress and permission check
  // ------------------------------------------------------------------
  logic         steer_ready;
  logic         error_ready;
  logic         decode_valid;
  logic         decode_legal;
  logic         decode_write;
  request_t     decode_request;
  logic [1:0]   decode_slice;

  mesh_ingress u_mesh_ingress (
    .clk                (band_clk),
    .free_clk           (clk),
    .rst                (ingress_reset),
    .mesh_req_in_valid  (mesh_req_in_valid),
    .mesh_req_in_flit   (mesh_req_in_flit),
    .mesh_req_in_credit (mesh_req_in_credit),
    .mesh_rsp_in_valid  (mesh_rsp_in_valid),
    .mesh_rsp_in_flit   (mesh_rsp_in_flit),
    .mesh_rsp_in_credit (mesh_rsp_in_credit),
    .slices_ready       (slices_ready),
    .steer_ready        (steer_ready),
    .error_ready        (error_ready),
    .decode_valid       (decode_valid),
    .decode_legal       (decode_legal),
    .decode_write       (decode_write),
    .decode_request     (decode_request),
    .decode_slice       (decode_slice),
    .rsp_in_valid       (slice_rsp_in_valid),
    .rsp_in             (slice_rsp_in),
    .busy               (ingress_busy)
  );

  logic [REGIONS-1:0]    region_enable;
  logic [27:0]           region_base  [REGIONS];
  logic [27:0]           region_limit [REGIONS];
  logic [31:0]           region_mask  [REGIONS];
  request_t              allowed_request [SLICES];
  logic [1:0]            allowed_slice;
  logic [AGENT_BITS-1:0] error_agent;
  logic [TXN_BITS-1:0]   error_txn_id;
  logic [WORLD_BITS-1:0] error_world;
  logic [LINE_BITS-1:0]  error_line;

  perm_check #(
    .REGIONS (REGIONS)
  ) u_perm_check (
    .clk             (band_clk),
    .rst             (check_reset),
    .decode_valid    (decode_valid),
    .decode_legal    (decode_legal),
    .decode_write    (decode_write),
    .decode_request  (decode_request),
    .decode_slice    (decode_slice),
    .region_enable   (region_enable),
    .region_base     (region_base),
    .region_limit    (region_limit),
    .region_mask     (region_mask),
    .allowed_valid   (allowed_valid),
    .allowed_request (allowed_request),
    .allowed_slice   (allowed_slice),
    .error_valid     (error_valid),
    .error_agent     (error_agent),
    .error_txn_id    (error_txn_id),
    .error_world     (error_world),
    .error_line      (error_line),
    .denied          (denied)
  );

  // ------------------------------------------------------------------
  // Steering and spill store
  // ------------------------------------------------------------------
  logic         spill_enable;
  logic [1:0]   spill_ce;
  logic         spill_we;
  logic [7:0]   spill_addr;
  logic [127:0] spill_wdata;
  logic [127:0] spill_rdata [2];
  slice_steer u_slice_steer (
    .clk                 (band_clk),
    .free_clk            (clk),
    .rst                 (steer_reset),
    .early_valid         (decode_valid),
    .early_slice         (decode_slice),
    .in_valid            (allowed_valid),
    .in_request          (allowed_request),
    .in_slice            (allowed_slice),
    .in_ready            (steer_ready),
    .slice_wake          (slice_wake),
    .slice_req_valid     (slice_req_valid),
    .slice_req           (slice_req),
    .slice_req_restart   (slice_req_restart),
    .slice_req_credit    (slice_req_credit),
    .slice_verdict_valid (slice_verdict_valid),
    .slice_verdict       (slice_verdict),
    .slice_retire        (slice_retire),
    .slice_pool          (slice_pool),
    .bist_enable         (spill_enable),
    .bist_ce             (spill_ce),
    .bist_we             (spill_we),
    .bist_addr           (spill_addr),
    .bist_wdata          (spill_wdata),
    .bist_rdata          (spill_rdata),
    .busy                (steer_busy)
  );

  // ------------------------------------------------------------------
  // Mesh egress and memory port
  // ------------------------------------------------------------------
  logic [AGENT_BITS-1:0] home_node;

  mesh_egress u_mesh_egress (
    .clk                 (band_clk),
    .free_clk            (clk),
    .rst                 (egress_reset),
    .home_node           (home_node),
    .fwd_valid           (slice_fwd_valid),
    .fwd                 (slice_fwd),
    .fwd_credit          (slice_fwd_credit),
    .rsp_valid           (slice_rsp_valid),
    .rsp                 (slice_rsp),
    .rsp_credit          (slice_rsp_credit),
    .error_valid         (error_valid),
    .error_agent         (error_agent),
    .error_txn_id        (error_txn_id),
    .error_world         (error_world),
    .error_line          (error_line),
    .error_ready         (error_ready),
    .mesh_fwd_out_valid  (mesh_fwd_out_valid),
    .mesh_fwd_out_flit   (mesh_fwd_out_flit),
    .mesh_fwd_out_credit (mesh_fwd_out_credit),
    .mesh_rsp_out_valid  (mesh_rsp_out_valid),
    .mesh_rsp_out_flit   (mesh_rsp_out_flit),
    .mesh_rsp_out_credit (mesh_rsp_out_credit),
    .busy                (egress_busy)
  );

  mem_port u_mem_port (
    .clk            (band_clk),
    .free_clk       (clk),
    .rst            (memory_reset),
    .mem_req_valid  (slice_mem_req_valid),
    .mem_req        (slice_mem_req),
    .mem_req_credit (slice_mem_req_credit),
    .cpl_valid      (slice_cpl_valid),
    .cpl_tracker    (slice_cpl_tracker),
    .mc_req_valid   (mc_req_valid),
    .mc_req_ready   (mc_req_ready),
    .mc_req_data    (mc_req_data),
    .mc_cpl_valid   (mc_cpl_valid),
    .mc_cpl_ready   (mc_cpl_ready),
    .mc_cpl_data    (mc_cpl_data),
    .busy           (memory_busy)
  );

  // ------------------------------------------------------------------
  // Register port and register file
  // ------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_err;

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst      (port_reset),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .clk          (clk),
    .core_rst     (access_reset),
    .port_rst     (port_core_reset),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_err   (access_err),
    .access_seen  (access_seen)
  );

  logic        bist_request;
  logic        bist_started;
  logic        bist_busy;
  logic        bist_finished;
  logic        bist_failed;
  logic [17:0] bist_fail_map;

  reg_file #(
    .REGIONS (REGIONS)
  ) u_reg_file (
    .clk           (band_clk),
    .rst           (file_reset),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .access_err    (access_err),
    .home_node     (home_node),
    .region_enable (region_enable),
    .region_base   (region_base),
    .region_limit  (region_limit),
    .region_mask   (region_mask),
    .slices_ready  (slices_ready),
    .denied        (denied),
    .parity_error  (parity_seen),
    .bist_request  (bist_request),
    .bist_started  (bist_started),
    .bist_busy     (bist_busy),
    .bist_done     (bist_finished),
    .bist_fail     (bist_failed),
    .bist_fail_map (bist_fail_map)
  );

  // ------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------
  // The spill SRAMs' read data is registered beside them
  mbist_ctrl #(
    .READ_LATENCY (2)
  ) u_mbist_ctrl (
    .clk            (band_clk),
    .free_clk       (clk),
    .rst            (bist_reset),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_start_pin (bist_start),
    .bist_request   (bist_request),
    .bist_started   (bist_started),
    .bist_busy      (bist_busy),
    .bist_done      (bist_finished),
    .bist_fail      (bist_failed),
    .bist_fail_map  (bist_fail_map),
    .spill_enable   (spill_enable),
    .spill_ce       (spill_ce),
    .spill_we       (spill_we),
    .spill_addr     (spill_addr),
    .spill_wdata    (spill_wdata),
    .spill_rdata    (spill_rdata),
    .slice_start    (slice_bist_start),
    .slice_done     (slice_bist_done),
    .slice_fail     (slice_bist_fail)
  );

  // Copies of the result for the test pins, which lie far from BIST
  always_ff @(posedge clk) begin
    bist_done <= bist_finished;
    bist_fail <= bist_failed;
  end

endmodule

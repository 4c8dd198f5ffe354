// =====================================================================
// ha_slice.sv: home slice partition
// =====================================================================

module ha_slice import ha_pkg::*; #(
  parameter int REQUEST_TRACKERS = 32
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         wake,

  input  logic                         req_valid,
  input  request_t                     req,
  input  logic                         req_restart,
  output logic                         req_credit,

  output logic                         verdict_valid,
  output verdict_t                     verdict,
  output retire_t                      retire,
  output pool_status_t                 pool_status,

  output logic                         mem_req_valid,
  output mem_request_t                 mem_req,
  input  logic                         mem_req_credit,
  input  logic                         cpl_valid,
  input  logic [4:0]                   cpl_tracker,

  output logic                         fwd_valid,
  output forward_t                     fwd,
  input  logic                         fwd_credit,

  output logic                         rsp_valid,
  output response_t                    rsp,
  input  logic                         rsp_credit,
  input  logic                         rsp_in_valid,
  input  response_in_t                 rsp_in,

  output logic                         ready,
  output logic                         parity_error,

  input  logic                         bist_start,
  output logic                         bist_done,
  output logic [3:0]                   bist_fail
);

  // Chains are stitched in layout.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Input registers and root gate, on the ungated clock
  // ------------------------------------------------------------------

  logic         reset;
  logic         gate_enable;
  logic         busy;
  logic         req_valid_in;
  request_t     req_in;
  logic         req_restart_in;
  logic         mem_credit_in;
  logic         cpl_valid_in;
  logic [4:0]   cpl_tracker_in;
  logic         fwd_credit_in;
  logic         rsp_credit_in;
  logic         rsp_in_valid_in;
  response_in_t rsp_in_in;
  logic         bist_start_in;
  logic         test_mode_in;
  logic         gated_clk;

  always_ff @(posedge clk) begin
    reset           <= rst;
    req_valid_in    <= req_valid;
    req_in          <= req;
    req_restart_in  <= req_restart;
    mem_credit_in   <= mem_req_credit;
    cpl_valid_in    <= cpl_valid;
    cpl_tracker_in  <= cpl_tracker;
    fwd_credit_in   <= fwd_credit;
    rsp_credit_in   <= rsp_credit;
    rsp_in_valid_in <= rsp_in_valid;
    rsp_in_in       <= rsp_in;
    bist_start_in   <= bist_start;
    test_mode_in    <= test_mode;
  end

  // Every input valid opens the gate as well as wake, so a pulse that
  // arrives without a wake is still taken.
  always_ff @(posedge clk) begin
    gate_enable <= wake || rst || reset || busy ||
                   req_valid || cpl_valid || rsp_in_valid || bist_start ||
                   mem_req_credit || fwd_credit || rsp_credit;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Request queue
  // ------------------------------------------------------------------

  logic     head_valid;
  request_t head_request;
  logic     head_restart;
  logic     head_pop;
  logic     queue_nonempty;

  req_queue u_req_queue (
    .clk          (gated_clk),
    .reset        (reset),
    .push         (req_valid_in),
    .push_request (req_in),
    .push_restart (req_restart_in),
    .pop          (head_pop),
    .head_valid   (head_valid),
    .head_request (head_request),
    .head_restart (head_restart),
    .nonempty     (queue_nonempty)
  );

  // ------------------------------------------------------------------
  // Lookup pipeline
  // ------------------------------------------------------------------

  logic [LINE_BITS-1:0]            lookup_line;
  logic                            tracker_match;
  logic [4:0]                      tracker_match_index;
  logic [WAYS-1:0]                 tracker_way_tracked;
  logic [WAYS-1:0][4:0]            tracker_way_index;
  logic                            response_match;
  logic [3:0]                      response_match_index;
  logic [WAYS-1:0]                 response_way_tracked;
  logic [WAYS-1:0][3:0]            response_way_index;
  logic [REQUEST_TRACKERS-1:0]     tracker_valid;
  logic [FORWARD_ENTRIES-1:0]      forward_valid;

  logic                            new_tracker;
  logic [4:0]                      new_tracker_index;
  request_t                        new_request;
  logic                            new_victim_valid;
  logic [TAG_BITS-1:0]             new_victim_tag;
  logic [1:0]                      new_way;
  logic                            new_way_valid;
  logic                            new_forward_wait;
  logic                            new_owner_forward;
  logic                            new_write_pending;
  logic [AGENT_BITS-1:0]           new_write_agent;
  logic                            new_read_pending;
  logic [1:0]                      new_grant_state;
  logic                            new_forward;
  logic [3:0]                      new_forward_index;
  logic [1:0]                      new_forward_opcode;
  logic [LINE_BITS-1:0]            new_forward_line;
  logic [AGENTS-1:0]               new_forward_targets;

  logic                            handover;
  logic [4:0]                      handover_index;
  logic [LINE_BITS-1:0]            handover_line;
  logic [1:0]                      handover_way;
  logic                            handover_way_valid;
  logic [AGENT_BITS-1:0]           handover_agent;
  logic [TXN_BITS-1:0]             handover_txn_id;
  logic [1:0]                      handover_state;
  logic                            handover_needs_ack;
  logic [3:0]                      response_free_index;
  logic                            response_one;
  logic                            response_two;
  logic                            response_retire;
  logic [3:0]                      response_retire_index;

  logic                            bist_active;
  logic                            bist_access;
  logic                            bist_write;
  logic [SET_BITS-1:0]             bist_address;
  logic [63:0]                     bist_data;
  logic [WAYS-1:0][63:0]           bist_read_data;

  logic                            pipe_busy;
  logic                            tracker_busy;
  logic                            forward_busy;
  logic                            response_busy;
  logic                            bist_busy;

  dir_pipe #(
    .REQUEST_TRACKERS (REQUEST_TRACKERS)
  ) u_dir_pipe (
    .clk                   (gated_clk),
    .reset                 (reset),
    .head_valid            (head_valid),
    .head_request          (head_request),
    .head_restart          (head_restart),
    .head_pop              (head_pop),
    .lookup_line           (lookup_line),
    .tracker_match         (tracker_match),
    .tracker_match_index   (tracker_match_index),
    .tracker_way_tracked   (tracker_way_tracked),
    .tracker_way_index     (tracker_way_index),
    .response_match        (response_match),
    .response_match_index  (response_match_index),
    .response_way_tracked  (response_way_tracked),
    .response_way_index    (response_way_index),
    .tracker_retire        (handover),
    .tracker_retire_index  (handover_index),
    .response_retire       (response_retire),
    .response_retire_index (response_retire_index),
    .tracker_valid         (tracker_valid),
    .forward_valid         (forward_valid),
    .new_tracker           (new_tracker),
    .new_tracker_index     (new_tracker_index),
    .new_request           (new_request),
    .new_victim_valid      (new_victim_valid),
    .new_victim_tag        (new_victim_tag),
    .new_way               (new_way),
    .new_way_valid         (new_way_valid),
    .new_forward_wait      (new_forward_wait),
    .new_owner_forward     (new_owner_forward),
    .new_write_pending     (new_write_pending),
    .new_write_agent       (new_write_agent),
    .new_read_pending      (new_read_pending),
    .new_grant_state       (new_grant_state),
    .new_forward           (new_forward),
    .new_forward_index     (new_forward_index),
    .new_forward_opcode    (new_forward_opcode),
    .new_forward_line      (new_forward_line),
    .new_forward_targets   (new_forward_targets),
    .bist_active           (bist_active),
    .bist_access           (bist_access),
    .bist_write            (bist_write),
    .bist_address          (bist_address),
    .bist_data             (bist_data),
    .bist_read_data        (bist_read_data),
    .verdict_valid         (verdict_valid),
    .verdict               (verdict),
    .pool_status           (pool_status),
    .ready                 (ready),
    .parity_error          (parity_error),
    .busy                  (pipe_busy)
  );

  // ------------------------------------------------------------------
  // Pools
  // ------------------------------------------------------------------

  logic       forward_done;
  logic [4:0] forward_done_tracker;
  logic       forward_done_dirty;

  req_pool #(
    .REQUEST_TRACKERS (REQUEST_TRACKERS)
  ) u_req_pool (
    .clk                  (gated_clk),
    .reset                (reset),
    .lookup_line          (lookup_line),
    .match                (tracker_match),
    .match_index          (tracker_match_index),
    .way_tracked          (tracker_way_tracked),
    .way_index            (tracker_way_index),
    .new_tracker          (new_tracker),
    .new_tracker_index    (new_tracker_index),
    .new_request          (new_request),
    .new_victim_valid     (new_victim_valid),
    .new_victim_tag       (new_victim_tag),
    .new_way              (new_way),
    .new_way_valid        (new_way_valid),
    .new_forward_wait     (new_forward_wait),
    .new_owner_forward    (new_owner_forward),
    .new_write_pending    (new_write_pending),
    .new_write_agent      (new_write_agent),
    .new_read_pending     (new_read_pending),
    .new_grant_state      (new_grant_state),
    .forward_done         (forward_done),
    .forward_done_tracker (forward_done_tracker),
    .forward_done_dirty   (forward_done_dirty),
    .completion_valid     (cpl_valid_in),
    .completion_tracker   (cpl_tracker_in),
    .response_one         (response_one),
    .response_two         (response_two),
    .handover             (handover),
    .handover_index       (handover_index),
    .handover_line        (handover_line),
    .handover_way         (handover_way),
    .handover_way_valid   (handover_way_valid),
    .handover_agent       (handover_agent),
    .handover_txn_id      (handover_txn_id),
    .handover_state       (handover_state),
    .handover_needs_ack   (handover_needs_ack),
    .mem_credit_return    (mem_credit_in),
    .mem_req_valid        (mem_req_valid),
    .mem_req              (mem_req),
    .tracker_valid        (tracker_valid),
    .busy                 (tracker_busy)
  );

  fwd_pool u_fwd_pool (
    .clk                 (gated_clk),
    .reset               (reset),
    .new_forward         (new_forward),
    .new_forward_index   (new_forward_index),
    .new_forward_tracker (new_tracker_index),
    .new_forward_opcode  (new_forward_opcode),
    .new_forward_line    (new_forward_line),
    .new_forward_targets (new_forward_targets),
    .snoop_valid         (rsp_in_valid_in && rsp_in_in.snoop),
    .snoop_entry         (rsp_in_in.entry),
    .snoop_dirty         (rsp_in_in.dirty),
    .done                (forward_done),
    .done_tracker        (forward_done_tracker),
    .done_dirty          (forward_done_dirty),
    .fwd_credit_return   (fwd_credit_in),
    .fwd_valid           (fwd_valid),
    .fwd                 (fwd),
    .forward_valid       (forward_valid),
    .busy                (forward_busy)
  );

  rsp_pool u_rsp_pool (
    .clk                (gated_clk),
    .reset              (reset),
    .lookup_line        (lookup_line),
    .match              (response_match),
    .match_index        (response_match_index),
    .way_tracked        (response_way_tracked),
    .way_index          (response_way_index),
    .free_index         (response_free_index),
    .free_one           (response_one),
    .free_two           (response_two),
    .handover           (handover),
    .handover_line      (handover_line),
    .handover_way       (handover_way),
    .handover_way_valid (handover_way_valid),
    .handover_agent     (handover_agent),
    .handover_txn_id    (handover_txn_id),
    .handover_state     (handover_state),
    .handover_needs_ack (handover_needs_ack),
    .ack_valid          (rsp_in_valid_in && !rsp_in_in.snoop),
    .ack_entry          (rsp_in_in.entry),
    .retire             (response_retire),
    .retire_index       (response_retire_index),
    .rsp_credit_return  (rsp_credit_in),
    .rsp_valid          (rsp_valid),
    .rsp                (rsp),
    .busy               (response_busy)
  );

  // ------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------

  slice_mbist u_slice_mbist (
    .clk        (gated_clk),
    .reset      (reset),
    .start      (bist_start_in && test_mode_in && !scan_en),
    .active     (bist_active),
    .access     (bist_access),
    .write      (bist_write),
    .address    (bist_address),
    .write_data (bist_data),
    .read_data  (bist_read_data),
    .done       (bist_done),
    .fail       (bist_fail),
    .busy       (bist_busy)
  );

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      retire     <= '0;
    end else begin
      req_credit            <= head_pop;
      retire.request_valid  <= handover;
      retire.request_index  <= handover_index;
      retire.moved_valid    <= handover;
      retire.moved_index    <= response_free_index;
      retire.response_valid <= response_retire;
      retire.response_index <= response_retire_index;
    end
  end

  // An input register valid now is read on the gated clock next cycle.
  assign busy = req_valid_in || cpl_valid_in || rsp_in_valid_in || bist_start_in ||
                mem_credit_in || fwd_credit_in || rsp_credit_in ||
                queue_nonempty || pipe_busy || tracker_busy || forward_busy || response_busy ||
                bist_busy || req_credit || retire.request_valid || retire.response_valid;

endmodule

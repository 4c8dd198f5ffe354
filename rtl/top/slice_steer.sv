// =====================================================================
// slice_steer.sv: slice wake, windows, refusal replay and parking
// =====================================================================

module slice_steer import ha_pkg::*; (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst,

  input  logic               early_valid,
  input  logic [1:0]         early_slice,

  input  logic               in_valid,
  input  request_t           in_request [SLICES],
  input  logic [1:0]         in_slice,
  output logic               in_ready,

  output logic [SLICES-1:0]  slice_wake,

  output logic [SLICES-1:0]  slice_req_valid,
  output request_t           slice_req [SLICES],
  output logic [SLICES-1:0]  slice_req_restart,
  input  logic [SLICES-1:0]  slice_req_credit,

  input  logic [SLICES-1:0]  slice_verdict_valid,
  input  verdict_t           slice_verdict [SLICES],
  input  retire_t            slice_retire [SLICES],
  input  pool_status_t       slice_pool [SLICES],

  input  logic               bist_enable,
  input  logic [1:0]         bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [127:0]       bist_wdata,
  output logic [127:0]       bist_rdata [2],

  output logic               busy
);

  // ------------------------------------------------------------------
  // Slice resets
  // ------------------------------------------------------------------

  // Each slice's steering takes the reset from a register of its own,
  // a cycle after the rest of the unit, because one register could not
  // reach all four across the band in a cycle. Nothing is sent or
  // received in that cycle, since the slices are still in reset.
  logic [SLICES-1:0] slice_reset;

  always_ff @(posedge free_clk) begin
    slice_reset <= {SLICES{rst}};
  end

  // ------------------------------------------------------------------
  // Slice outputs, registered on the top side of the boundary
  // ------------------------------------------------------------------

  // On the ungated clock, so that a slice output is taken while the root
  // gate of the bands is shut
  logic [SLICES-1:0] verdict_valid;
  verdict_t          verdict [SLICES];
  retire_t           retire [SLICES];
  pool_status_t      pool [SLICES];
  logic [SLICES-1:0] credit;

  always_ff @(posedge free_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_reset[s]) begin
        verdict_valid[s] <= 1'b0;
        credit[s]        <= 1'b0;
        retire[s]        <= '0;
        pool[s]          <= '0;
      end else begin
        verdict_valid[s] <= slice_verdict_valid[s];
        credit[s]        <= slice_req_credit[s];
        retire[s]        <= slice_retire[s];
        pool[s]          <= slice_pool[s];
      end
    end
  end

  always_ff @(posedge free_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_verdict_valid[s]) begin
        verdict[s] <= slice_verdict[s];
      end
    end
  end

  // ------------------------------------------------------------------
  // Spill store
  // ------------------------------------------------------------------
  logic [SLICES-1:0] fifo_push;
  logic [SLICES-1:0] fifo_pop;
  logic [SLICES-1:0] fifo_head_valid;
  request_t          fifo_head [SLICES];
  logic [SLICES-1:0] fifo_empty;
  logic [SLICES-1:0] fifo_nearly_full;

  spill_queue u_spill_queue (
    .clk          (clk),
    .rst          (rst),
    .push         (fifo_push),
    .push_request (in_request),
    .pop          (fifo_pop),
    .head_valid   (fifo_head_valid),
    .head_request (fifo_head),
    .empty        (fifo_empty),
    .nearly_full  (fifo_nearly_full),
    .bist_enable  (bist_enable),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata)
  );

  // ------------------------------------------------------------------
  // Per slice
  // ------------------------------------------------------------------
  localparam int READ_DEPTH    = 2;
  localparam int RELEASE_DEPTH = 4;
  localparam int QUEUE_DEPTH   = 4;

  logic [SLICES-1:0] held;
  logic [SLICES-1:0] queue_nearly_full;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    // New request
    logic new_here;
    logic new_read;
    logic new_release;

    assign new_here    = in_valid && (in_slice == 2'(s));
    assign new_read    = new_here && !in_request[s].opcode[2];
    assign new_release = new_here && in_request[s].opcode[2];

    // Class of each verdict, in send order
    logic [7:0] class_order;
    logic [3:0] order_read;
    logic [3:0] order_write;
    logic       verdict_release;
    logic [1:0] class_verdict;

    assign class_verdict = {verdict_valid[s] && verdict_release, verdict_valid[s] && !verdict_release};

    // Windows, queue and parking table
    logic [1:0]           open;
    logic [1:0]           resend_valid;
    request_t             resend_request [2];
    logic [1:0]           restart;
    logic [1:0]           park_check;
    logic [1:0]           park_valid;
    request_t             head_request [2];
    logic [5:0]           park_blocker [2];
    logic [1:0]           park_released;
    logic [1:0]           park_grant;
    logic [1:0]           window_empty;
    logic [1:0]           append;
    logic [1:0]           resend_taken;
    request_t             send_request;

    logic                 park_insert;
    request_t             park_insert_request;
    logic [5:0]           park_insert_blocker;
    logic                 park_insert_released;
    logic                 park_insert_behind;
    logic                 park_insert_class;
    logic                 park_remove;
    logic [LINE_BITS-1:0] query_line [2];
    logic [1:0]           query_match;
    logic [5:0]           query_blocker [2];
    logic [1:0]           query_released;
    logic [1:0]           replay_pending;
    logic                 replay_valid;
    logic                 replay_class;
    logic [2:0]           replay_index;
    request_t             replay_request;
    logic                 park_full;
    logic                 park_empty;

    logic                 queue_push;
    logic                 queue_pop;
    logic                 queue_head_valid;
    request_t             queue_head;
    logic [$clog2(QUEUE_DEPTH):0] queue_count;

    for (genvar c = 0; c < 2; c++) begin : g_window
      steer_window #(
        .RELEASE (c == 1),
        .DEPTH   ((c == 1) ? RELEASE_DEPTH : READ_DEPTH)
      ) u_window (
        .clk            (clk),
        .rst            (slice_reset[s]),
        .append_valid   (append[c]),
        .append_request (send_request),
        .resend_taken   (resend_taken[c]),
        .open           (open[c]),
        .resend_valid   (resend_valid[c]),
        .resend_request (resend_request[c]),
        .restart        (restart[c]),
        .verdict_valid  (class_verdict[c]),
        .verdict        (verdict[s]),
        .retire         (retire[s]),
        .pool           (pool[s]),
        .park_check     (park_check[c]),
        .park_valid     (park_valid[c]),
        .head_request   (head_request[c]),
        .park_blocker   (park_blocker[c]),
        .park_released  (park_released[c]),
        .park_full      (park_full),
        .park_match     (query_match[c]),
        .park_grant     (park_grant[c]),
        .empty          (window_empty[c])
      );
    end

    steer_park u_park (
      .clk             (clk),
      .rst             (slice_reset[s]),
      .retire          (retire[s]),
      .insert_valid    (park_insert),
      .insert_request  (park_insert_request),
      .insert_blocker  (park_insert_blocker),
      .insert_released (park_insert_released),
      .insert_behind   (park_insert_behind),
      .insert_class    (park_insert_class),
      .remove_valid    (park_remove),
      .remove_index    (replay_index),
      .query_line      (query_line),
      .query_match     (query_match),
      .query_blocker   (query_blocker),
      .query_released  (query_released),
      .open            (open),
      .replay_pending  (replay_pending),
      .replay_valid    (replay_valid),
      .replay_class    (replay_class),
      .replay_index    (replay_index),
      .replay_request  (replay_request),
      .full            (park_full),
      .empty           (park_empty)
    );

    steer_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_release_queue (
      .clk          (clk),
      .rst          (slice_reset[s]),
      .push         (queue_push),
      .push_request (in_request[s]),
      .pop          (queue_pop),
      .head_valid   (queue_head_valid),
      .head_request (queue_head),
      .count        (queue_count)
    );

    // Candidates of each class: resend, then replay, then the backlog
    // (FIFO or release queue), then the new request
    logic [1:0] backlog;
    logic [1:0] backlog_valid;
    logic [1:0] new_valid;
    logic [1:0] replay;
    logic [1:0] source_valid;
    logic [1:0] source_send;
    logic [1:0] source_park;
    logic [1:0] want;

    assign backlog         = {queue_head_valid, !fifo_empty[s]};
    assign backlog_valid   = {queue_head_valid, fifo_head_valid[s]};
    assign new_valid       = {new_release, new_read};
    assign query_line[0]   = park_check[0] ? head_request[0].line : (backlog[0] ? fifo_head[s].line : in_request[s].line);
    assign query_line[1]   = park_check[1] ? head_request[1].line : (backlog[1] ? queue_head.line : in_request[s].line);

    for (genvar c = 0; c < 2; c++) begin : g_candidate
      assign replay[c]       = replay_valid && (replay_class == 1'(c));
      assign source_valid[c] = open[c] && !replay_pending[c] && (backlog[c] ? backlog_valid[c] : new_valid[c]);
      assign source_send[c]  = source_valid[c] && !query_match[c];
      assign source_park[c]  = source_valid[c] && query_match[c];
      assign want[c]         = resend_valid[c] || replay[c] || source_send[c];
    end

    // Class arbitration, alternating when both are waiting
    logic [2:0] credits;
    logic       last_release;
    logic       send_read;
    logic       send_release;
    logic       send;

    assign send_release = (credits != 3'd0) && want[1] && (!want[0] || !last_release);
    assign send_read    = (credits != 3'd0) && want[0] && !send_release;
    assign send         = send_read || send_release;

    assign resend_taken = {send_release && resend_valid[1], send_read && resend_valid[0]};
    assign append       = {send_release && !resend_valid[1], send_read && !resend_valid[0]};

    // Request sent, one source of six
    logic [1:0] append_replay;
    logic [1:0] append_source;
    logic [1:0] append_backlog;
    logic [1:0] append_new;

    for (genvar c = 0; c < 2; c++) begin : g_append
      assign append_replay[c]  = append[c] && replay[c];
      assign append_source[c]  = append[c] && !replay[c];
      assign append_backlog[c] = append_source[c] && backlog[c];
      assign append_new[c]     = append_source[c] && !backlog[c];
    end

    always_comb begin
      send_request = '0;
      if (resend_taken[0]) begin
        send_request = send_request | resend_request[0];
      end
      if (resend_taken[1]) begin
        send_request = send_request | resend_request[1];
      end
      if (|append_replay) begin
        send_request = send_request | replay_request;
      end
      if (append_backlog[0]) begin
        send_request = send_request | fifo_head[s];
      end
      if (append_backlog[1]) begin
        send_request = send_request | queue_head;
      end
      if (|append_new) begin
        send_request = send_request | in_request[s];
      end
    end

    // Parking table, one new entry per cycle
    logic [1:0] source_park_grant;
    logic [1:0] park_backlog;

    assign park_grant[0]        = park_valid[0];
    assign park_grant[1]        = park_valid[1] && !park_valid[0];
    assign source_park_grant[0] = source_park[0] && !park_full && !(|park_valid);
    assign source_park_grant[1] = source_park[1] && !park_full && !(|park_valid) && !source_park[0];
    assign park_insert          = (|park_grant) || (|source_park_grant);
    assign park_insert_behind   = |source_park_grant;
    assign park_insert_class    = park_grant[1] || source_park_grant[1];
    assign park_backlog         = source_park_grant & backlog;

    always_comb begin
      park_insert_request = '0;
      if (park_grant[0]) begin
        park_insert_request = park_insert_request | head_request[0];
      end
      if (park_grant[1]) begin
        park_insert_request = park_insert_request | head_request[1];
      end
      if (park_backlog[0]) begin
        park_insert_request = park_insert_request | fifo_head[s];
      end
      if (park_backlog[1]) begin
        park_insert_request = park_insert_request | queue_head;
      end
      if (|(source_park_grant & ~backlog)) begin
        park_insert_request = park_insert_request | in_request[s];
      end
    end

    always_comb begin
      if (park_grant[0]) begin
        park_insert_blocker  = park_blocker[0];
        park_insert_released = park_released[0];
      end else if (park_grant[1]) begin
        park_insert_blocker  = park_blocker[1];
        park_insert_released = park_released[1];
      end else if (source_park_grant[0]) begin
        park_insert_blocker  = query_blocker[0];
        park_insert_released = query_released[0];
      end else begin
        park_insert_blocker  = query_blocker[1];
        park_insert_released = query_released[1];
      end
    end

    assign park_remove = |append_replay;

    // Backlog and new request
    logic [1:0] source_taken;
    logic [1:0] backlog_pop;
    logic [1:0] new_taken;

    for (genvar c = 0; c < 2; c++) begin : g_taken
      assign source_taken[c] = append_source[c] || source_park_grant[c];
      assign backlog_pop[c]  = source_taken[c] && backlog[c];
      assign new_taken[c]    = source_taken[c] && !backlog[c];
    end

    assign fifo_pop[s]  = backlog_pop[0];
    assign fifo_push[s] = new_read && !new_taken[0];
    assign queue_pop    = backlog_pop[1];
    assign queue_push   = new_release && !new_taken[1];

    // Three more requests can arrive after in_ready falls
    assign queue_nearly_full[s] = (queue_count > ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH - 4));

    // Credits and verdict order
    always_ff @(posedge clk) begin
      if (slice_reset[s]) begin
        credits      <= 3'd4;
        last_release <= 1'b0;
        order_read   <= 4'd0;
        order_write  <= 4'd0;
      end else begin
        credits     <= credits - {2'd0, send} + {2'd0, credit[s]};
        order_read  <= order_read + {3'd0, verdict_valid[s]};
        order_write <= order_write + {3'd0, send};
        if (send) begin
          last_release <= send_release;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        class_order[order_write[2:0]] <= send_release;
      end
    end

    // The class of the next verdict is looked up a cycle ahead, with the
    // entry written in the same cycle taken directly, so a verdict starts
    // the window and parking logic from a register.
    logic [2:0] order_next;

    assign order_next = order_read[2:0] + {2'd0, verdict_valid[s]};

    always_ff @(posedge clk) begin
      if (send && order_write[2:0] == order_next) begin
        verdict_release <= send_release;
      end else begin
        verdict_release <= class_order[order_next];
      end
    end

    // Slice request register
    always_ff @(posedge clk) begin
      if (slice_reset[s]) begin
        slice_req_valid[s] <= 1'b0;
      end else begin
        slice_req_valid[s] <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        slice_req[s]         <= send_request;
        slice_req_restart[s] <= send_release ? restart[1] : restart[0];
      end
    end

    // Wake, one cycle ahead of anything sent
    assign held[s] = !(&window_empty) || !fifo_empty[s] || queue_head_valid || !park_empty;

    always_ff @(posedge clk) begin
      if (slice_reset[s]) begin
        slice_wake[s] <= 1'b0;
      end else begin
        slice_wake[s] <= (early_valid && (early_slice == 2'(s))) || new_here || held[s];
      end
    end
  end

  // ------------------------------------------------------------------
  // Ingress flow control
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !(|fifo_nearly_full) && !(|queue_nearly_full);
    end
  end

  // ------------------------------------------------------------------
  // Work in flight, for the root gate
  // ------------------------------------------------------------------
  logic [SLICES-1:0] boundary_busy;

  for (genvar s = 0; s < SLICES; s++) begin : g_busy
    assign boundary_busy[s] = verdict_valid[s] || credit[s] ||
                              retire[s].request_valid || retire[s].moved_valid || retire[s].response_valid;
  end

  // Registered, since it crosses the band to the root gate
  always_ff @(posedge free_clk) begin
    busy <= (held != '0) || (slice_req_valid != '0) || (slice_wake != '0) || (boundary_busy != '0) ||
            early_valid || in_valid || !in_ready;
  end

endmodule

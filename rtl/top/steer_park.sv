// =====================================================================
// steer_park.sv: table of parked requests of one slice
// =====================================================================

module steer_park import ha_pkg::*; (
  input  logic                 clk,
  input  logic                 rst,
  input  retire_t              retire,

  // New entry, with this cycle's notice already applied
  input  logic                 insert_valid,
  input  request_t             insert_request,
  input  logic [5:0]           insert_blocker,
  input  logic                 insert_released,
  input  logic                 insert_behind,
  input  logic                 insert_class,

  // Entry sent for replay
  input  logic                 remove_valid,
  input  logic [2:0]           remove_index,

  // Line match per class (0 reads, 1 releases)
  input  logic [LINE_BITS-1:0] query_line [2],
  output logic [1:0]           query_match,
  output logic [5:0]           query_blocker [2],
  output logic [1:0]           query_released,

  // Released chain heads, and one of them whose class window is open
  input  logic [1:0]           open,
  output logic [1:0]           replay_pending,
  output logic                 replay_valid,
  output logic                 replay_class,
  output logic [2:0]           replay_index,
  output request_t             replay_request,

  output logic                 full,
  output logic                 empty
);

  request_t   entries [8];
  logic [5:0] blockers [8];
  logic [2:0] ahead [8];
  logic [7:0] valid;
  logic [7:0] released;
  logic [7:0] behind;
  logic [7:0] followed;
  logic [2:0] last_replay;

  logic [5:0] blocker_next [8];
  logic [7:0] retired;
  logic [7:0] release_class;
  logic [2:0] insert_slot;

  assign full  = &valid;
  assign empty = ~|valid;

  // ------------------------------------------------------------------
  // Retire notices
  // ------------------------------------------------------------------
  for (genvar i = 0; i < 8; i++) begin : g_notice
    assign release_class[i] = entries[i].opcode[2];

    steer_notice u_notice (
      .blocker      (blockers[i]),
      .retire       (retire),
      .blocker_next (blocker_next[i]),
      .retired      (retired[i])
    );
  end

  // ------------------------------------------------------------------
  // Free slot
  // ------------------------------------------------------------------
  always_comb begin
    insert_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (!valid[i]) begin
        insert_slot = 3'(i);
      end
    end
  end

  // ------------------------------------------------------------------
  // Line match, last entry of the matching chain
  // ------------------------------------------------------------------
  logic [2:0] chain_tail [2];

  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [7:0] hit;

    for (genvar i = 0; i < 8; i++) begin : g_entry
      assign hit[i] = valid[i] && (release_class[i] == 1'(c)) && (entries[i].line == query_line[c]);
    end

    // Every entry of one line carries the same blocker
    always_comb begin
      query_blocker[c]  = 6'd0;
      query_released[c] = 1'b0;
      chain_tail[c]     = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (hit[i] && !followed[i]) begin
          query_blocker[c]  = blocker_next[i];
          query_released[c] = released[i] || retired[i];
          chain_tail[c]     = 3'(i);
        end
      end
    end

    assign query_match[c]    = |hit;
    assign replay_pending[c] = |(valid & released & ~behind & (c ? release_class : ~release_class));
  end

  // ------------------------------------------------------------------
  // Replay choice, round robin over the chain heads
  // ------------------------------------------------------------------
  logic [7:0] ready;
  logic [7:0] later;

  for (genvar i = 0; i < 8; i++) begin : g_ready
    assign ready[i] = valid[i] && released[i] && !behind[i] && open[release_class[i]];
  end

  assign later = ready & ~((8'd2 << last_replay) - 8'd1);

  always_comb begin
    replay_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (ready[i]) begin
        replay_index = 3'(i);
      end
    end
    for (int i = 7; i >= 0; i--) begin
      if (later[i]) begin
        replay_index = 3'(i);
      end
    end
  end

  assign replay_valid   = |ready;
  assign replay_request = entries[replay_index];
  assign replay_class   = release_class[replay_index];

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (insert_valid && (insert_slot == 3'(i))) begin
        entries[i]  <= insert_request;
        blockers[i] <= insert_blocker;
        ahead[i]    <= chain_tail[insert_class];
      end else begin
        blockers[i] <= blocker_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid       <= 8'd0;
      released    <= 8'd0;
      behind      <= 8'd0;
      followed    <= 8'd0;
      last_replay <= 3'd0;
    end else begin
      if (remove_valid) begin
        last_replay <= remove_index;
      end
      for (int i = 0; i < 8; i++) begin
        if (insert_valid && (insert_slot == 3'(i))) begin
          valid[i]    <= 1'b1;
          released[i] <= insert_released;
          behind[i]   <= insert_behind;
          followed[i] <= 1'b0;
        end else if (remove_valid && (remove_index == 3'(i))) begin
          valid[i]    <= 1'b0;
          released[i] <= 1'b0;
        end else begin
          if (valid[i] && retired[i]) begin
            released[i] <= 1'b1;
          end
          if (remove_valid && (ahead[i] == remove_index)) begin
            behind[i] <= 1'b0;
          end
          if (insert_valid && insert_behind && (chain_tail[insert_class] == 3'(i))) begin
            followed[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule

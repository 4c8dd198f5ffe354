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

  // Entry sent for replay
  input  logic                 remove_valid,
  input  logic [2:0]           remove_index,

  // Line match per class (0 reads, 1 releases)
  input  logic [LINE_BITS-1:0] query_line [2],
  output logic [1:0]           query_match,
  output logic [5:0]           query_blocker [2],
  output logic [1:0]           query_released,

  // Oldest released entry per class
  output logic [1:0]           replay_valid,
  output logic [2:0]           replay_index [2],
  output request_t             replay_request [2],

  output logic                 full,
  output logic                 empty
);

  request_t   entries [8];
  logic [5:0] blockers [8];
  logic [7:0] valid;
  logic [7:0] released;
  logic [7:0] ahead [8];               // ahead[i][j]: entry j was parked before entry i

  logic [5:0] blocker_next [8];
  logic [7:0] retired;
  logic [2:0] insert_slot;

  assign full  = &valid;
  assign empty = ~|valid;

  // ------------------------------------------------------------------
  // Retire notices
  // ------------------------------------------------------------------
  for (genvar i = 0; i < 8; i++) begin : g_notice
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
  // Line match and replay choice
  // ------------------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [7:0] in_class;
    logic [7:0] hit;
    logic [7:0] ready;
    logic [7:0] oldest;

    for (genvar i = 0; i < 8; i++) begin : g_entry
      assign in_class[i] = valid[i] && (entries[i].opcode[2] == 1'(c));
      assign hit[i]      = in_class[i] && (entries[i].line == query_line[c]);
      assign ready[i]    = in_class[i] && released[i];
      assign oldest[i]   = ready[i] && ((ahead[i] & ready) == 8'd0);
    end

    // Every entry of one line carries the same blocker, so any hit serves
    always_comb begin
      query_blocker[c]  = 6'd0;
      query_released[c] = 1'b0;
      replay_index[c]   = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (hit[i]) begin
          query_blocker[c]  = blocker_next[i];
          query_released[c] = released[i] || retired[i];
        end
        if (oldest[i]) begin
          replay_index[c] = 3'(i);
        end
      end
    end

    assign query_match[c]    = |hit;
    assign replay_valid[c]   = |ready;
    assign replay_request[c] = entries[replay_index[c]];
  end

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (insert_valid && (insert_slot == 3'(i))) begin
        entries[i]  <= insert_request;
        blockers[i] <= insert_blocker;
        ahead[i]    <= valid;
      end else begin
        blockers[i] <= blocker_next[i];
        if (insert_valid) begin
          ahead[i][insert_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid    <= 8'd0;
      released <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (insert_valid && (insert_slot == 3'(i))) begin
          valid[i]    <= 1'b1;
          released[i] <= insert_released;
        end else if (remove_valid && (remove_index == 3'(i))) begin
          valid[i]    <= 1'b0;
          released[i] <= 1'b0;
        end else if (valid[i] && retired[i]) begin
          released[i] <= 1'b1;
        end
      end
    end
  end

endmodule

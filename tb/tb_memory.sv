// =====================================================================
// tb_memory.sv: memory controller model with fixed or random delay
// =====================================================================

module tb_memory
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mc_req_valid,
  output logic        mc_req_ready,
  input  logic [95:0] mc_req_data,
  output logic        mc_cpl_valid,
  input  logic        mc_cpl_ready,
  output logic [31:0] mc_cpl_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [63:0] due;
    logic        write;
    logic        held;
    logic [11:0] tag;
  } completion_t;

  // Settings, changed by the tests
  int unsigned read_latency    = 95;
  int unsigned write_latency   = 95;
  int unsigned latency_spread  = 0;
  int unsigned ready_percent   = 100;
  bit          hold            = 1'b0;

  longint unsigned cycle       = 0;
  int unsigned     accepted    = 0;
  int unsigned     reads       = 0;
  int unsigned     writes      = 0;
  completion_t     pending[$];

  initial begin
    mc_req_ready = 1'b0;
    mc_cpl_valid = 1'b0;
    mc_cpl_data  = '0;
  end

  function automatic int unsigned outstanding();
    return pending.size() + ((mc_cpl_valid === 1'b1) ? 1 : 0);
  endfunction

  // MemReads of one slice not yet completed, and the trackers their tags name
  function automatic int unsigned reads_waiting(input logic [1:0] slice);
    int unsigned count = 0;
    foreach (pending[i]) begin
      if (!pending[i].write && pending[i].tag[6:5] == slice) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unsigned trackers_waiting(input logic [1:0] slice);
    bit seen[bit [4:0]];
    foreach (pending[i]) begin
      if (!pending[i].write && pending[i].tag[6:5] == slice) begin
        seen[pending[i].tag[4:0]] = 1'b1;
      end
    end
    return seen.num();
  endfunction

  // Requests taken while hold is set complete only once released
  function automatic void release_tracker(input logic [1:0] slice, input logic [4:0] tracker);
    foreach (pending[i]) begin
      if (pending[i].tag[6:5] == slice && pending[i].tag[4:0] == tracker && pending[i].held) begin
        pending[i].held = 1'b0;
        pending[i].due  = cycle;
      end
    end
  endfunction

  function automatic void release_all();
    foreach (pending[i]) begin
      if (pending[i].held) begin
        pending[i].held = 1'b0;
        pending[i].due  = cycle;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Requests and completions
  // ------------------------------------------------------------------
  always @(posedge clk) begin
    completion_t entry;
    int          head;
    cycle <= cycle + 1;

    if (rst_n !== 1'b1) begin
      pending.delete();
      mc_req_ready <= 1'b0;
      mc_cpl_valid <= 1'b0;
      mc_cpl_data  <= '0;
    end else begin

      // Accept
      if (mc_req_valid === 1'b1 && mc_req_ready === 1'b1) begin
        entry.tag   = mc_req_data[18:7];
        entry.write = mc_req_data[1:0] == 2'd1;
        entry.held  = hold;
        if (entry.write) begin
          entry.due = cycle + write_latency;
          writes++;
        end else begin
          entry.due = cycle + read_latency;
          reads++;
        end
        if (latency_spread > 0) begin
          entry.due += $urandom_range(latency_spread);
        end
        pending.push_back(entry);
        accepted++;
      end

      // Complete, earliest due first
      if (mc_cpl_valid === 1'b1 && mc_cpl_ready === 1'b1) begin
        mc_cpl_valid <= 1'b0;
      end
      if (mc_cpl_valid !== 1'b1 || mc_cpl_ready === 1'b1) begin
        head = -1;
        foreach (pending[i]) begin
          if (!pending[i].held && pending[i].due <= cycle + 1 && (head < 0 || pending[i].due < pending[head].due)) begin
            head = i;
          end
        end
        if (head >= 0) begin
          mc_cpl_valid <= 1'b1;
          mc_cpl_data  <= {20'd0, pending[head].tag};
          pending.delete(head);
        end
      end

      if (ready_percent >= 100) begin
        mc_req_ready <= 1'b1;
      end else begin
        mc_req_ready <= ($urandom_range(99) < ready_percent);
      end
    end
  end

endmodule

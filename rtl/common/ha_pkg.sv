// =====================================================================
// ha_pkg.sv: shared types and constants of Creuse-HA
// =====================================================================

package ha_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------
  localparam int SLICES            = 4;
  localparam int AGENTS            = 32;
  localparam int FORWARD_ENTRIES   = 16;
  localparam int RESPONSE_ENTRIES  = 16;
  localparam int SETS              = 256;
  localparam int WAYS              = 4;
  localparam int SLICE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS   = 8;
  localparam int SCAN_CHAINS       = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS + 1;

  localparam int LINE_BITS  = 34;   // byte address bits 39:6
  localparam int TAG_BITS   = 26;   // address bits 39:18 and 9:6
  localparam int SET_BITS   = 8;    // address bits 17:10
  localparam int AGENT_BITS = 5;
  localparam int TXN_BITS   = 12;
  localparam int WORLD_BITS = 4;

  // ------------------------------------------------------------------
  // Mesh flit fields
  // ------------------------------------------------------------------
  localparam int FLIT_BITS       = 128;
  localparam int FLIT_OPCODE_LSB = 0;
  localparam int FLIT_WORLD_LSB  = 4;
  localparam int FLIT_SOURCE_LSB = 8;
  localparam int FLIT_TARGET_LSB = 13;
  localparam int FLIT_TXN_LSB    = 18;
  localparam int FLIT_STATE_LSB  = 30;
  localparam int FLIT_ADDR_LSB   = 32;
  localparam int FLIT_TAG_LSB    = 72;

  // Request channel opcodes
  localparam logic [3:0] MESH_READ_SHARED  = 4'd1;
  localparam logic [3:0] MESH_READ_UNIQUE  = 4'd2;
  localparam logic [3:0] MESH_CLEAN_UNIQUE = 4'd3;
  localparam logic [3:0] MESH_WRITE_BACK   = 4'd4;
  localparam logic [3:0] MESH_EVICT        = 4'd5;

  // Response input opcodes
  localparam logic [3:0] MESH_COMP_ACK = 4'd1;
  localparam logic [3:0] MESH_SNP_RESP = 4'd2;

  // Forward opcodes
  localparam logic [3:0] MESH_SNP_INV        = 4'd1;
  localparam logic [3:0] MESH_SNP_TO_SHARED  = 4'd2;
  localparam logic [3:0] MESH_SNP_TO_INVALID = 4'd3;

  // Response output opcodes
  localparam logic [3:0] MESH_COMP = 4'd1;
  localparam logic [3:0] MESH_ERR  = 4'd2;

  // Line states, in the directory and on Comp
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED  = 2'd1;
  localparam logic [1:0] STATE_UNIQUE  = 2'd2;

  // ------------------------------------------------------------------
  // Memory port fields
  // ------------------------------------------------------------------
  localparam logic [1:0] MEM_READ  = 2'd0;
  localparam logic [1:0] MEM_WRITE = 2'd1;

  // ------------------------------------------------------------------
  // Slice boundary
  // ------------------------------------------------------------------

  // Request opcodes inside the block
  typedef enum logic [2:0] {
    OP_READ_SHARED  = 3'd1,
    OP_READ_UNIQUE  = 3'd2,
    OP_CLEAN_UNIQUE = 3'd3,
    OP_WRITE_BACK   = 3'd4,
    OP_EVICT        = 3'd5
  } op_t;

  typedef struct packed {
    logic [2:0]            opcode;
    logic [AGENT_BITS-1:0] agent;
    logic [TXN_BITS-1:0]   txn_id;
    logic [WORLD_BITS-1:0] world;
    logic [LINE_BITS-1:0]  line;
  } request_t;                              // 58 bits, two per spill word

  // Verdict kinds
  typedef enum logic [2:0] {
    VERDICT_ACCEPT     = 3'd0,
    VERDICT_LINE       = 3'd1,              // line or only victim tracked
    VERDICT_POOL_REQ   = 3'd2,              // no usable request tracker
    VERDICT_POOL_FWD   = 3'd3,              // no usable forward entry
    VERDICT_RETRY      = 3'd4,              // blocker retired before the verdict
    VERDICT_BEHIND     = 3'd5               // refused behind an earlier refusal
  } verdict_kind_t;

  typedef struct packed {
    verdict_kind_t kind;
    logic [5:0]    blocker;                 // bit 5: response entry
  } verdict_t;

  typedef struct packed {
    logic       request_valid;
    logic [4:0] request_index;
    logic       moved_valid;
    logic [3:0] moved_index;
    logic       response_valid;
    logic [3:0] response_index;
  } retire_t;

  typedef struct packed {
    logic request_normal;
    logic request_escape;
    logic forward_normal;
    logic forward_escape;
  } pool_status_t;

  typedef struct packed {
    logic                  write;
    logic [AGENT_BITS-1:0] agent;
    logic [4:0]            tracker;
    logic [LINE_BITS-1:0]  line;
    logic [WORLD_BITS-1:0] world;
    logic [TXN_BITS-1:0]   txn_id;
  } mem_request_t;

  typedef struct packed {
    logic [1:0]            opcode;          // 1 SnpInv, 2 SnpToShared, 3 SnpToInvalid
    logic [AGENT_BITS-1:0] target;
    logic [3:0]            entry;
    logic [LINE_BITS-1:0]  line;
  } forward_t;

  typedef struct packed {
    logic [1:0]            opcode;          // 1 Comp, 2 Err
    logic [1:0]            state;
    logic [AGENT_BITS-1:0] agent;
    logic [TXN_BITS-1:0]   txn_id;
    logic [3:0]            entry;
  } response_t;

  typedef struct packed {
    logic       snoop;                      // 1 SnpResp, 0 CompAck
    logic [3:0] entry;
    logic       dirty;
  } response_in_t;

  // ------------------------------------------------------------------
  // Address functions
  // ------------------------------------------------------------------

  // Slice: XOR fold of address bits 39:10 into two bits
  function automatic logic [1:0] slice_of(input logic [LINE_BITS-1:0] line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int i = 4; i < LINE_BITS; i += 2) begin
      fold ^= line[i +: 2];
    end
    return fold;
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [LINE_BITS-1:0] line);
    return line[11:4];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [LINE_BITS-1:0] line);
    return {line[33:12], line[3:0]};
  endfunction

  function automatic logic [LINE_BITS-1:0] line_of(input logic [TAG_BITS-1:0] tag,
                                                   input logic [SET_BITS-1:0] set);
    return {tag[25:4], set, tag[3:0]};
  endfunction

endpackage

// =====================================================================
// tb_pkg.sv: testbench flit fields, register map and error count
// =====================================================================

package tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ha_pkg::*;

  // ------------------------------------------------------------------
  // Error count
  // ------------------------------------------------------------------
  int error_count = 0;
  int error_limit = 10;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL_MAP = 12'h00C;
  localparam logic [11:0] REG_BIST_CONTROL  = 12'h010;
  localparam logic [11:0] REG_LOCK          = 12'h014;
  localparam logic [11:0] REG_DENIED_COUNT  = 12'h018;
  localparam logic [11:0] REG_PARITY_COUNT  = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4348_4101;

  localparam int STATUS_READY     = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL = 3;
  localparam int STATUS_LOCKED    = 4;

  function automatic logic [11:0] region_base_address(input int region);
    return 12'h100 + 12'(16 * region);
  endfunction

  function automatic logic [11:0] region_limit_address(input int region);
    return 12'h104 + 12'(16 * region);
  endfunction

  function automatic logic [11:0] region_mask_address(input int region);
    return 12'h108 + 12'(16 * region);
  endfunction

  function automatic logic [11:0] region_enable_address(input int region);
    return 12'h10C + 12'(16 * region);
  endfunction

  // ------------------------------------------------------------------
  // Flits
  // ------------------------------------------------------------------
  function automatic logic [FLIT_BITS-1:0] make_flit(input logic [3:0]  opcode,
                                                     input logic [3:0]  world,
                                                     input logic [4:0]  source,
                                                     input logic [4:0]  target,
                                                     input logic [11:0] txn_id,
                                                     input logic [1:0]  state,
                                                     input logic [39:0] address,
                                                     input logic [11:0] home_tag);
    logic [FLIT_BITS-1:0] flit;
    flit = '0;
    flit[FLIT_OPCODE_LSB +: 4]  = opcode;
    flit[FLIT_WORLD_LSB +: 4]   = world;
    flit[FLIT_SOURCE_LSB +: 5]  = source;
    flit[FLIT_TARGET_LSB +: 5]  = target;
    flit[FLIT_TXN_LSB +: 12]    = txn_id;
    flit[FLIT_STATE_LSB +: 2]   = state;
    flit[FLIT_ADDR_LSB +: 40]   = address;
    flit[FLIT_TAG_LSB +: 12]    = home_tag;
    return flit;
  endfunction

  function automatic logic [3:0] flit_opcode(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_OPCODE_LSB +: 4];
  endfunction

  function automatic logic [3:0] flit_world(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_WORLD_LSB +: 4];
  endfunction

  function automatic logic [4:0] flit_source(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_SOURCE_LSB +: 5];
  endfunction

  function automatic logic [4:0] flit_target(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_TARGET_LSB +: 5];
  endfunction

  function automatic logic [11:0] flit_txn(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_TXN_LSB +: 12];
  endfunction

  function automatic logic [1:0] flit_state(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_STATE_LSB +: 2];
  endfunction

  function automatic logic [39:0] flit_address(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_ADDR_LSB +: 40];
  endfunction

  function automatic logic [LINE_BITS-1:0] flit_line(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_ADDR_LSB + 6 +: LINE_BITS];
  endfunction

  function automatic logic [11:0] flit_home_tag(input logic [FLIT_BITS-1:0] flit);
    return flit[FLIT_TAG_LSB +: 12];
  endfunction

  // ------------------------------------------------------------------
  // Addresses
  // ------------------------------------------------------------------

  // Lines of one block keep address bits 9:6 at this value
  localparam logic [3:0] BLOCK_SELECT = 4'h9;

  function automatic logic [39:0] line_address(input logic [LINE_BITS-1:0] line);
    return {line, 6'b0};
  endfunction

  // Line of the bench's block with index in address bits 39:10
  function automatic logic [LINE_BITS-1:0] block_line(input int unsigned index);
    return {index[29:0], BLOCK_SELECT};
  endfunction

  // Home slice, the XOR fold of address bits 39:10 into two bits
  function automatic logic [1:0] home_slice(input logic [LINE_BITS-1:0] line);
    logic [1:0] slice = '0;
    for (int position = 4; position < LINE_BITS; position += 2) begin
      slice ^= line[position +: 2];
    end
    return slice;
  endfunction

  function automatic string request_name(input logic [3:0] opcode);
    case (opcode)
      MESH_READ_SHARED:  return "ReadShared";
      MESH_READ_UNIQUE:  return "ReadUnique";
      MESH_CLEAN_UNIQUE: return "CleanUnique";
      MESH_WRITE_BACK:   return "WriteBack";
      MESH_EVICT:        return "Evict";
      default:           return $sformatf("opcode%0d", opcode);
    endcase
  endfunction

  function automatic string forward_name(input logic [3:0] opcode);
    case (opcode)
      MESH_SNP_INV:        return "SnpInv";
      MESH_SNP_TO_SHARED:  return "SnpToShared";
      MESH_SNP_TO_INVALID: return "SnpToInvalid";
      default:             return $sformatf("forward%0d", opcode);
    endcase
  endfunction

  function automatic bit is_request_opcode(input logic [3:0] opcode);
    return opcode >= MESH_READ_SHARED && opcode <= MESH_EVICT;
  endfunction

endpackage

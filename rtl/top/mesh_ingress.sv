// =====================================================================
// mesh_ingress.sv: mesh input buffers, credits and request decode
// =====================================================================

module mesh_ingress
  import ha_pkg::*;
(
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 rst,

  input  logic                 mesh_req_in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FLIT_BITS-1:0] mesh_req_in_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 mesh_req_in_credit,
  input  logic                 mesh_rsp_in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FLIT_BITS-1:0] mesh_rsp_in_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 mesh_rsp_in_credit,

  input  logic                 slices_ready,
  input  logic                 steer_ready,
  input  logic                 error_ready,

  output logic                 decode_valid,
  output logic                 decode_legal,
  output logic                 decode_write,
  output request_t             decode_request,
  output logic [1:0]           decode_slice,

  output logic [SLICES-1:0]    rsp_in_valid,
  output response_in_t         rsp_in [SLICES],

  output logic                 busy
);

  localparam int BUFFER_DEPTH = 8;

  // Request fields kept in the buffer
  typedef struct packed {
    logic [3:0]            opcode;
    logic [WORLD_BITS-1:0] world;
    logic [AGENT_BITS-1:0] source;
    logic [TXN_BITS-1:0]   txn_id;
    logic [LINE_BITS-1:0]  line;
  } held_request_t;

  // ------------------------------------------------------------------
  // Cycle 1: input registers
  // ------------------------------------------------------------------

  // Only the fields that the block uses are registered. These registers
  // take the ungated clock, since a flit can arrive while the root gate of
  // the bands is shut; the gate opens for the cycle that reads them.
  logic          req_flit_valid;
  held_request_t arriving;
  logic          rsp_flit_valid;
  logic [3:0]    rsp_opcode;
  logic          rsp_dirty;
  logic [5:0]    rsp_home_tag;

  always_ff @(posedge free_clk) begin
    if (rst) begin
      req_flit_valid <= 1'b0;
      rsp_flit_valid <= 1'b0;
    end else begin
      req_flit_valid <= mesh_req_in_valid;
      rsp_flit_valid <= mesh_rsp_in_valid;
    end
  end

  always_ff @(posedge free_clk) begin
    if (mesh_req_in_valid) begin
      arriving.opcode <= mesh_req_in_flit[FLIT_OPCODE_LSB +: 4];
      arriving.world  <= mesh_req_in_flit[FLIT_WORLD_LSB +: WORLD_BITS];
      arriving.source <= mesh_req_in_flit[FLIT_SOURCE_LSB +: AGENT_BITS];
      arriving.txn_id <= mesh_req_in_flit[FLIT_TXN_LSB +: TXN_BITS];
      arriving.line   <= mesh_req_in_flit[FLIT_ADDR_LSB + 6 +: LINE_BITS];
    end
  end

  always_ff @(posedge free_clk) begin
    rsp_opcode      <= mesh_rsp_in_flit[FLIT_OPCODE_LSB +: 4];
    rsp_dirty       <= mesh_rsp_in_flit[FLIT_STATE_LSB];
    rsp_home_tag    <= mesh_rsp_in_flit[FLIT_TAG_LSB +: 6];
  end

  // ------------------------------------------------------------------
  // Cycle 2: request buffer with bypass
  // ------------------------------------------------------------------
  held_request_t buffer [BUFFER_DEPTH];
  logic [2:0]    read_pointer;
  logic [2:0]    write_pointer;
  logic [3:0]    occupancy;

  logic          buffer_empty;
  logic          take;
  logic          bypass;
  logic          pop;
  logic          push;
  held_request_t taken;

  assign buffer_empty = (occupancy == 4'd0);
  assign take         = steer_ready && error_ready;
  assign bypass       = take && buffer_empty && req_flit_valid;
  assign pop          = take && !buffer_empty;
  assign push         = req_flit_valid && !bypass;
  assign taken        = buffer_empty ? arriving : buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      occupancy     <= 4'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      occupancy <= occupancy + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= arriving;
    end
  end

  // Decode and slice hash
  logic     taken_legal;
  logic     taken_write;
  request_t taken_request;

  always_comb begin
    taken_legal = 1'b0;
    taken_write = 1'b0;
    case (taken.opcode)
      MESH_READ_SHARED: begin
        taken_legal = 1'b1;
      end
      MESH_READ_UNIQUE,
      MESH_CLEAN_UNIQUE,
      MESH_WRITE_BACK: begin
        taken_legal = 1'b1;
        taken_write = 1'b1;
      end
      MESH_EVICT: begin
        taken_legal = 1'b1;
      end
      default: begin
        taken_legal = 1'b0;
      end
    endcase
  end

  assign taken_request.opcode = op_t'(taken.opcode[2:0]);
  assign taken_request.agent  = taken.source;
  assign taken_request.txn_id = taken.txn_id;
  assign taken_request.world  = taken.world;
  assign taken_request.line   = taken.line;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= bypass || pop;
    end
  end

  always_ff @(posedge clk) begin
    decode_legal   <= taken_legal;
    decode_write   <= taken_write;
    decode_request <= taken_request;
    decode_slice   <= slice_of(taken.line);
  end

  // ------------------------------------------------------------------
  // Response input routing
  // ------------------------------------------------------------------

  // The slices always take rsp_in, so a response flit never waits and
  // the response buffer needs no storage.
  logic [1:0]   rsp_slice;
  logic         rsp_known;
  response_in_t rsp_fields;

  assign rsp_slice        = rsp_home_tag[1:0];
  assign rsp_known        = (rsp_opcode == MESH_COMP_ACK) || (rsp_opcode == MESH_SNP_RESP);
  assign rsp_fields.snoop = (rsp_opcode == MESH_SNP_RESP);
  assign rsp_fields.entry = rsp_home_tag[5:2];
  assign rsp_fields.dirty = rsp_dirty;

  for (genvar s = 0; s < SLICES; s++) begin : g_rsp_in
    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_in_valid[s] <= 1'b0;
      end else begin
        rsp_in_valid[s] <= rsp_flit_valid && rsp_known && (rsp_slice == 2'(s));
      end
    end

    always_ff @(posedge clk) begin
      rsp_in[s] <= rsp_fields;
    end
  end

  // ------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------

  // Eight credits go out once per reset, after the directory clear.
  logic released;
  logic release_now;

  assign release_now = slices_ready && !released;

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= 1'b0;
    end else if (slices_ready) begin
      released <= 1'b1;
    end
  end

  logic [3:0] req_owed;
  logic [3:0] req_pending;
  logic [3:0] rsp_owed;
  logic [3:0] rsp_pending;

  assign req_pending = req_owed + (release_now ? 4'd8 : 4'd0) + {3'd0, bypass || pop};
  assign rsp_pending = rsp_owed + (release_now ? 4'd8 : 4'd0) + {3'd0, rsp_flit_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      req_owed           <= 4'd0;
      rsp_owed           <= 4'd0;
      mesh_req_in_credit <= 1'b0;
      mesh_rsp_in_credit <= 1'b0;
    end else begin
      req_owed           <= req_pending - {3'd0, req_pending != 4'd0};
      rsp_owed           <= rsp_pending - {3'd0, rsp_pending != 4'd0};
      mesh_req_in_credit <= (req_pending != 4'd0);
      mesh_rsp_in_credit <= (rsp_pending != 4'd0);
    end
  end

  // ------------------------------------------------------------------
  // Work in flight, for the root gate
  // ------------------------------------------------------------------

  // Registered, since it crosses the band to the root gate
  always_ff @(posedge free_clk) begin
    busy <= req_flit_valid || rsp_flit_valid || !buffer_empty || decode_valid ||
            (rsp_in_valid != '0) || !released || (req_owed != 4'd0) || (rsp_owed != 4'd0) ||
            mesh_req_in_credit || mesh_rsp_in_credit;
  end

endmodule

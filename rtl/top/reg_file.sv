// =====================================================================
// reg_file.sv: core-side registers, region table and counters
// =====================================================================

module reg_file
  import ha_pkg::*;
#(
  parameter int REGIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [9:0]            access_word,
  input  logic [31:0]           access_wdata,
  output logic [31:0]           access_rdata,
  output logic                  access_err,

  output logic [AGENT_BITS-1:0] home_node,
  output logic [REGIONS-1:0]    region_enable,
  output logic [27:0]           region_base  [REGIONS],
  output logic [27:0]           region_limit [REGIONS],
  output logic [31:0]           region_mask  [REGIONS],

  input  logic                  slices_ready,
  input  logic                  denied,
  input  logic [SLICES-1:0]     parity_error,

  output logic                  bist_request,
  input  logic                  bist_started,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [17:0]           bist_fail_map
);

  localparam logic [31:0] ID_VALUE = 32'h4348_4101;

  // Word addresses
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CONTROL       = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_BIST_FAIL_MAP = 10'h003;
  localparam logic [9:0] WORD_BIST_CONTROL  = 10'h004;
  localparam logic [9:0] WORD_LOCK          = 10'h005;
  localparam logic [9:0] WORD_DENIED_COUNT  = 10'h006;
  localparam logic [9:0] WORD_PARITY_COUNT  = 10'h007;
  localparam logic [4:0] REGION_BLOCK       = 5'h02;

  logic        locked;
  logic        ready;
  logic        bist_ran;
  logic [31:0] denied_count;
  logic [31:0] parity_count;

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------
  logic       region_access;
  logic [2:0] region_index;
  logic [1:0] region_field;
  logic       known;
  logic       read_only;
  logic       lockable;
  logic       write_ok;

  assign region_access = (access_word[9:5] == REGION_BLOCK);
  assign region_index  = access_word[4:2];
  assign region_field  = access_word[1:0];

  always_comb begin
    known     = 1'b1;
    read_only = 1'b0;
    lockable  = 1'b0;
    if (region_access) begin
      lockable = 1'b1;
    end else begin
      case (access_word)
        WORD_ID,
        WORD_STATUS,
        WORD_BIST_FAIL_MAP,
        WORD_DENIED_COUNT,
        WORD_PARITY_COUNT: begin
          read_only = 1'b1;
        end
        WORD_CONTROL,
        WORD_BIST_CONTROL: begin
          read_only = 1'b0;
        end
        WORD_LOCK: begin
          lockable = 1'b1;
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  assign access_err = !known || (access_write && (read_only || (lockable && locked)));
  assign write_ok   = access_valid && access_write && !access_err;

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (region_access) begin
      case (region_field)
        2'd0:    read_value = {4'd0, region_base[region_index]};
        2'd1:    read_value = {4'd0, region_limit[region_index]};
        2'd2:    read_value = region_mask[region_index];
        default: read_value = {31'd0, region_enable[region_index]};
      endcase
    end else begin
      case (access_word)
        WORD_ID:            read_value = ID_VALUE;
        WORD_CONTROL:       read_value = {27'd0, home_node};
        WORD_STATUS:        read_value = {27'd0, locked, bist_fail, bist_done, bist_busy, ready};
        WORD_BIST_FAIL_MAP: read_value = {14'd0, bist_fail_map};
        WORD_LOCK:          read_value = {31'd0, locked};
        WORD_DENIED_COUNT:  read_value = denied_count;
        WORD_PARITY_COUNT:  read_value = parity_count;
        default:            read_value = 32'd0;
      endcase
    end
  end

  // Read a cycle ahead of the access, while the address is held
  always_ff @(posedge clk) begin
    access_rdata <= (access_write || access_err) ? 32'd0 : read_value;
  end

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      home_node    <= '0;
      locked       <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      bist_request <= write_ok && access_word == WORD_BIST_CONTROL && access_wdata[0];
      if (write_ok && access_word == WORD_CONTROL) begin
        home_node <= access_wdata[AGENT_BITS-1:0];
      end
      if (write_ok && access_word == WORD_LOCK && access_wdata[0]) begin
        locked <= 1'b1;
      end
    end
  end

  // Region table
  for (genvar i = 0; i < REGIONS; i++) begin : g_region
    logic selected;

    assign selected = write_ok && region_access && (region_index == 3'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        region_base[i]   <= 28'd0;
        region_limit[i]  <= 28'd0;
        region_mask[i]   <= 32'd0;
        region_enable[i] <= 1'b0;
      end else if (selected) begin
        case (region_field)
          2'd0:    region_base[i]   <= access_wdata[27:0];
          2'd1:    region_limit[i]  <= access_wdata[27:0];
          2'd2:    region_mask[i]   <= access_wdata;
          default: region_enable[i] <= access_wdata[0];
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  // READY stays low after BIST until the next core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ran <= 1'b0;
      ready    <= 1'b0;
    end else begin
      if (bist_started) begin
        bist_ran <= 1'b1;
      end
      ready <= slices_ready && !bist_ran && !bist_started;
    end
  end

  // ------------------------------------------------------------------
  // Saturating counters
  // ------------------------------------------------------------------
  logic [2:0]  parity_events;
  logic [32:0] parity_sum;

  always_comb begin
    parity_events = 3'd0;
    for (int s = 0; s < SLICES; s++) begin
      parity_events = parity_events + {2'd0, parity_error[s]};
    end
  end

  assign parity_sum = {1'b0, parity_count} + {30'd0, parity_events};

  // The counters lie apart from the region table, beside the events that
  // they count, so they take the reset from a register of their own. It
  // acts a cycle later, while no request can arrive.
  logic counter_reset;

  always_ff @(posedge clk) begin
    counter_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (counter_reset) begin
      denied_count <= 32'd0;
      parity_count <= 32'd0;
    end else begin
      if (denied && denied_count != 32'hFFFF_FFFF) begin
        denied_count <= denied_count + 32'd1;
      end
      parity_count <= parity_sum[32] ? 32'hFFFF_FFFF : parity_sum[31:0];
    end
  end

endmodule

// =====================================================================
// mbist_ctrl.sv: March C- on the spill SRAMs, slice BIST results
// =====================================================================

module mbist_ctrl
  import ha_pkg::*;
#(
  parameter int READ_LATENCY = 1
) (
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                test_mode,

  input  logic                bist_start_pin,
  input  logic                bist_request,
  output logic                bist_started,
  output logic                bist_busy,
  output logic                bist_done,
  output logic                bist_fail,
  output logic [17:0]         bist_fail_map,

  output logic                spill_enable,
  output logic [1:0]          spill_ce,
  output logic                spill_we,
  output logic [7:0]          spill_addr,
  output logic [127:0]        spill_wdata,
  input  logic [127:0]        spill_rdata [2],

  output logic [SLICES-1:0]   slice_start,
  input  logic [SLICES-1:0]   slice_done,
  input  logic [3:0]          slice_fail [SLICES]
);

  // ------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------
  logic pin_level;
  logic pin_last;
  logic start;

  // The pin is followed on the ungated clock, so an edge that came while
  // the root gate was shut is not seen later.
  cdc_sync #(.WIDTH(1)) u_start_sync (
    .clk (free_clk),
    .d   (bist_start_pin),
    .q   (pin_level)
  );

  // Reset high, so a pin already high when reset ends is not an edge
  always_ff @(posedge free_clk) begin
    if (rst) begin
      pin_last <= 1'b1;
    end else begin
      pin_last <= pin_level;
    end
  end

  // A start while BIST runs is ignored
  assign start = (bist_request || (pin_level && !pin_last)) && test_mode && !scan_en && !bist_busy;

  // ------------------------------------------------------------------
  // March C- sequence
  // ------------------------------------------------------------------

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       marching;
  logic       last_address;
  logic       element_end;
  logic       descending;
  logic       read_op;
  logic       data_one;

  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'hFF);
  assign read_op      = (element != 3'd0) && !second;
  assign element_end  = last_address && (second || element == 3'd0 || element == 3'd5);

  // Reads expect the value the previous element wrote
  always_comb begin
    case (element)
      3'd1:    data_one = !read_op;
      3'd2:    data_one = read_op;
      3'd3:    data_one = !read_op;
      3'd4:    data_one = read_op;
      default: data_one = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marching <= 1'b0;
      element  <= 3'd0;
      second   <= 1'b0;
      address  <= 8'd0;
    end else if (start) begin
      marching <= 1'b1;
      element  <= 3'd0;
      second   <= 1'b0;
      address  <= 8'd0;
    end else if (marching) begin
      if (element == 3'd0 || element == 3'd5) begin
        second <= 1'b0;
      end else begin
        second <= !second;
      end
      if (element_end) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'd0;
        if (element == 3'd5) begin
          marching <= 1'b0;
        end
      end else if (element == 3'd0 || element == 3'd5 || second) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // SRAM command register
  always_ff @(posedge clk) begin
    if (rst) begin
      spill_enable <= 1'b0;
      spill_ce     <= 2'b00;
      spill_we     <= 1'b0;
    end else begin
      spill_enable <= marching || bist_busy;
      spill_ce     <= {2{marching}};
      spill_we     <= marching && !read_op;
    end
  end

  always_ff @(posedge clk) begin
    spill_addr  <= address;
    spill_wdata <= {128{data_one}};
  end

  // ------------------------------------------------------------------
  // Read compare
  // ------------------------------------------------------------------
  // The command register adds one stage ahead of the read latency
  localparam int CHECK_STAGES = READ_LATENCY + 1;

  logic [CHECK_STAGES:0] check_valid;
  logic [CHECK_STAGES:0] check_one;
  logic [1:0]            spill_fail;

  assign check_valid[0] = marching && read_op;
  assign check_one[0]   = data_one;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid[CHECK_STAGES:1] <= '0;
    end else begin
      check_valid[CHECK_STAGES:1] <= check_valid[CHECK_STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    check_one[CHECK_STAGES:1] <= check_one[CHECK_STAGES-1:0];
  end

  // The compare is split over two cycles, by 16-bit groups and then
  // over the groups, because the read data crosses from the column.
  logic            mismatch_valid;
  logic [1:0][7:0] mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= check_valid[CHECK_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int g = 0; g < 8; g++) begin
        mismatch[m][g] <= (spill_rdata[m][16*g +: 16] != {16{check_one[CHECK_STAGES]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      spill_fail <= 2'b00;
    end else if (mismatch_valid) begin
      for (int m = 0; m < 2; m++) begin
        if (mismatch[m] != 8'd0) begin
          spill_fail[m] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Slice start and results
  // ------------------------------------------------------------------
  logic [SLICES-1:0] done_seen;
  logic [3:0]        fail_seen [SLICES];
  logic              spill_finished;
  logic              all_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_start  <= '0;
      bist_started <= 1'b0;
    end else begin
      slice_start  <= {SLICES{start}};
      bist_started <= start;
    end
  end

  always_ff @(posedge clk) begin
    done_seen <= slice_done;
    fail_seen <= slice_fail;
  end

  // The slices' done levels are read only after the spill march, which
  // runs far longer than their start takes to clear them.
  assign spill_finished = bist_busy && !marching && (check_valid == '0) && !mismatch_valid;
  assign all_finished   = spill_finished && (done_seen == '1);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_busy     <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= 18'd0;
    end else if (start) begin
      bist_busy     <= 1'b1;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= 18'd0;
    end else if (all_finished) begin
      bist_busy     <= 1'b0;
      bist_done     <= 1'b1;
      bist_fail     <= (spill_fail != 2'b00) || (fail_seen[0] != 4'd0) || (fail_seen[1] != 4'd0)
                       || (fail_seen[2] != 4'd0) || (fail_seen[3] != 4'd0);
      bist_fail_map <= {spill_fail, fail_seen[3], fail_seen[2], fail_seen[1], fail_seen[0]};
    end
  end

endmodule

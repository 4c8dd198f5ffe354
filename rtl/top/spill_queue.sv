// =====================================================================
// spill_queue.sv: per-slice read FIFOs in the spill store
// =====================================================================

module spill_queue import ha_pkg::*; (
  input  logic               clk,
  input  logic               rst,

  input  logic [SLICES-1:0]  push,
  input  request_t           push_request [SLICES],
  input  logic [SLICES-1:0]  pop,
  output logic [SLICES-1:0]  head_valid,
  output request_t           head_request [SLICES],
  output logic [SLICES-1:0]  empty,
  output logic [SLICES-1:0]  nearly_full,

  input  logic               bist_enable,
  input  logic [1:0]         bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic [127:0]       bist_wdata,
  output logic [127:0]       bist_rdata [2]
);

  localparam int NEARLY_FULL = 256 - 16;

  logic [SLICES-1:0] write_request;
  logic [SLICES-1:0] write_grant;
  logic [SLICES-1:0] read_request;
  logic [SLICES-1:0] read_grant;
  logic [127:0]      write_data [SLICES];
  logic [6:0]        write_word [SLICES];
  logic [6:0]        read_word [SLICES];
  logic [8:0]        count [SLICES];
  logic [127:0]      read_data [2];

  // ------------------------------------------------------------------
  // Slice FIFOs
  // ------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_fifo

    // Reset a cycle late from a register beside each FIFO, as in the
    // slices' steering that pushes and pops it
    logic fifo_reset;

    always_ff @(posedge clk) begin
      fifo_reset <= rst;
    end

    spill_fifo u_fifo (
      .clk           (clk),
      .rst           (fifo_reset),
      .push          (push[s]),
      .push_request  (push_request[s]),
      .pop           (pop[s]),
      .head_valid    (head_valid[s]),
      .head_request  (head_request[s]),
      .count         (count[s]),
      .empty         (empty[s]),
      .write_request (write_request[s]),
      .write_data    (write_data[s]),
      .write_word    (write_word[s]),
      .write_grant   (write_grant[s]),
      .read_request  (read_request[s]),
      .read_word     (read_word[s]),
      .read_grant    (read_grant[s]),
      .read_data     (read_data[s / 2])
    );

    assign nearly_full[s] = (count[s] > 9'(NEARLY_FULL));
  end

  // ------------------------------------------------------------------
  // SRAM ports, two FIFOs on each
  // ------------------------------------------------------------------
  for (genvar m = 0; m < 2; m++) begin : g_ram
    logic         read_turn;
    logic         write_upper;
    logic         read_upper;
    logic         any_write;
    logic         any_read;
    logic [7:0]   address;
    logic         staged_enable;
    logic         staged_write;
    logic [7:0]   staged_address;
    logic [127:0] staged_data;

    // A tail pair is written in the cycle after it fills. One request
    // arrives per cycle, so the two FIFOs never need a write together and
    // a write always wins; a read that collides with it slips a cycle.
    assign any_write   = write_request[2*m] || write_request[2*m+1];
    assign write_upper = write_request[2*m+1];
    assign any_read    = !any_write && (read_request[2*m] || read_request[2*m+1]);
    assign read_upper  = read_request[2*m+1] && (!read_request[2*m] || read_turn);

    assign write_grant[2*m]   = any_write && !write_upper;
    assign write_grant[2*m+1] = any_write && write_upper;
    assign read_grant[2*m]    = any_read && !read_upper;
    assign read_grant[2*m+1]  = any_read && read_upper;

    always_comb begin
      if (any_write) begin
        address = {write_upper, write_upper ? write_word[2*m+1] : write_word[2*m]};
      end else begin
        address = {read_upper, read_upper ? read_word[2*m+1] : read_word[2*m]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_turn <= 1'b0;
      end else if (any_read) begin
        read_turn <= !read_upper;
      end
    end

    // Every access passes a register beside the SRAM and reaches it a
    // cycle after its grant, because the FIFOs of the far slices lie up
    // to 280 um away. Reads and writes keep their order through it.
    always_ff @(posedge clk) begin
      if (rst) begin
        staged_enable <= 1'b0;
        staged_write  <= 1'b0;
      end else begin
        staged_enable <= any_write || any_read;
        staged_write  <= any_write;
      end
    end

    always_ff @(posedge clk) begin
      if (any_write || any_read) begin
        staged_address <= address;
      end
    end

    always_ff @(posedge clk) begin
      if (any_write) begin
        staged_data <= write_upper ? write_data[2*m+1] : write_data[2*m];
      end
    end

    spill_ram u_spill_ram (
      .clk         (clk),
      .ce          (staged_enable),
      .we          (staged_write),
      .addr        (staged_address),
      .wdata       (staged_data),
      .rdata       (read_data[m]),
      .bist_enable (bist_enable),
      .bist_ce     (bist_ce[m]),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_rdata  (bist_rdata[m])
    );
  end

endmodule

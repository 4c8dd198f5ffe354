// =====================================================================
// tb_reg_host.sv: four-phase register host on reg_clk
// =====================================================================

module tb_reg_host
  import tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACK_TIMEOUT = 400;

  int unsigned accesses        = 0;
  int unsigned hold_after_ack  = 0;
  bit          busy            = 1'b0;
  int unsigned reset_cycles    = 0;
  bit          was_running     = 1'b0;
  bit          previous_req    = 1'b0;
  bit          previous_ack    = 1'b0;
  logic [31:0] previous_rdata  = '0;
  logic        previous_err    = 1'b0;

  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // ------------------------------------------------------------------
  // Access
  // ------------------------------------------------------------------

  // Inputs change on the falling edge, away from the sampling edge of either side.
  // The access is not completed when reg_rst_n drops it.
  task automatic access(input  bit          write,
                        input  logic [11:0] address,
                        input  logic [31:0] wdata,
                        output logic [31:0] rdata,
                        output bit          error,
                        output bit          completed);
    int unsigned wait_cycles;
    while (busy) begin
      @(posedge reg_clk);
    end
    rdata     = '0;
    error     = 1'b0;
    completed = 1'b0;
    busy      = 1'b1;

    wait_cycles = 0;
    while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
      @(posedge reg_clk);
      wait_cycles++;
      if (wait_cycles > ACK_TIMEOUT) begin
        fail("register port: reg_ack stays high before an access");
        busy = 1'b0;
        return;
      end
    end

    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;
    @(negedge reg_clk);
    reg_req = 1'b1;

    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
      if (reg_rst_n !== 1'b1) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        busy    = 1'b0;
        return;
      end
      if (wait_cycles > ACK_TIMEOUT) begin
        fail($sformatf("register port: no reg_ack for address 0x%03h", address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        busy    = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);

    rdata = reg_rdata;
    error = reg_err;
    if (write && reg_rdata !== 32'd0) begin
      fail($sformatf("register port: reg_rdata 0x%08h on a write", reg_rdata));
    end
    if (reg_err === 1'b1 && reg_rdata !== 32'd0) begin
      fail("register port: reg_rdata is not zero with reg_err");
    end

    repeat (hold_after_ack) begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        break;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;

    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
      if (wait_cycles > ACK_TIMEOUT) begin
        fail("register port: reg_ack does not fall");
        break;
      end
    end while (reg_ack === 1'b1 && reg_rst_n === 1'b1);

    accesses++;
    completed = 1'b1;
    busy      = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address,
                                input logic [31:0] wdata,
                                input bit          expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    access(1'b1, address, wdata, rdata, error, completed);
    if (completed && error !== expect_error) begin
      fail($sformatf("register write 0x%03h: reg_err %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic read_register(input  logic [11:0] address,
                               output logic [31:0] rdata,
                               input  bit          expect_error = 1'b0);
    bit error;
    bit completed;
    access(1'b0, address, '0, rdata, error, completed);
    if (completed && error !== expect_error) begin
      fail($sformatf("register read 0x%03h: reg_err %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic check_register(input logic [11:0] address,
                                input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    read_register(address, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, rdata, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Handshake monitor
  // ------------------------------------------------------------------

  // A sample at a rising edge holds what the block set at the edge before. A result taken
  // at edge n therefore shows at sample n+1 with reg_ack low, and reg_ack shows high at n+2.
  localparam int CLEAR_EDGES       = 3;
  localparam int FIRST_CLEAR_EDGES = 6;

  bit          settled      = 1'b0;
  bit          result_taken = 1'b0;
  int unsigned clear_age    = 0;

  always @(posedge reg_clk) begin
    bit in_reset;
    bit changed;
    bit cleared;
    bit lagging;
    in_reset = reg_rst_n !== 1'b1;
    changed  = reg_rdata !== previous_rdata || reg_err !== previous_err;
    cleared  = reg_rdata === 32'd0 && reg_err === 1'b0;
    lagging  = 1'b0;

    // The reset synchronizer lets the port run on for an edge or two after reg_rst_n falls,
    // so a result may still be taken then. From the last edge of this allowance, counted on
    // past the release, the result must read zero.
    if (in_reset && reset_cycles == 0) begin
      clear_age <= 1;
      lagging = 1'b1;
    end else if (clear_age >= (settled ? CLEAR_EDGES : FIRST_CLEAR_EDGES)) begin
      clear_age <= 0;
      settled   <= 1'b1;
      lagging   = 1'b1;
      if (!cleared) begin
        fail($sformatf("register port: reg_rdata 0x%08h and reg_err %b not cleared by reg_rst_n",
                       reg_rdata, reg_err));
      end
    end else if (clear_age > 0) begin
      clear_age <= clear_age + 1;
      lagging = 1'b1;
    end

    if (in_reset) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= (was_running ? 3 : 6) && reg_ack !== 1'b0) begin
        fail("register port: reg_ack is not low in reset");
      end
    end else begin
      reset_cycles <= 0;
      was_running  <= 1'b1;
      if (previous_ack && previous_req && reg_req && reg_ack !== 1'b1) begin
        fail("register port: reg_ack fell while reg_req is high");
      end
      if (!previous_req && !reg_req && !previous_ack && reg_ack === 1'b1) begin
        fail("register port: reg_ack rose without a request");
      end
      if (result_taken && reg_ack !== 1'b1) begin
        fail("register port: reg_ack does not rise in the cycle after reg_rdata or reg_err changed");
      end
    end

    // Result changes
    result_taken <= 1'b0;
    if (changed && settled) begin
      if (reg_ack === 1'b1 && !(lagging && cleared)) begin
        fail($sformatf("register port: reg_rdata or reg_err changed while reg_ack is high, 0x%08h %b to 0x%08h %b",
                       previous_rdata, previous_err, reg_rdata, reg_err));
      end else if (in_reset && !lagging) begin
        fail($sformatf("register port: reg_rdata or reg_err changed in reset, 0x%08h %b to 0x%08h %b",
                       previous_rdata, previous_err, reg_rdata, reg_err));
      end else if (!lagging) begin
        result_taken <= 1'b1;
      end
    end

    previous_req   <= reg_req;
    previous_ack   <= (reg_ack === 1'b1);
    previous_rdata <= reg_rdata;
    previous_err   <= reg_err;
  end

endmodule

// =====================================================================
// reg_port.sv: register handshake across reg_clk and clk
// =====================================================================

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        clk,
  input  logic        core_rst,
  input  logic        port_rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_err,
  output logic        access_seen
);

  // ------------------------------------------------------------------
  // reg_clk side
  // ------------------------------------------------------------------
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_CAPTURE,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic        request_level;
  logic        done_seen;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state         <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && !done_seen) begin
            state         <= PORT_WAIT;
            request_level <= 1'b1;
          end
        end
        PORT_WAIT: begin
          if (done_seen) begin
            state         <= PORT_CAPTURE;
            request_level <= 1'b0;
          end
        end
        PORT_CAPTURE: begin
          state   <= PORT_ACK;
          reg_ack <= 1'b1;
        end
        default: begin
          if (!reg_req) begin
            state   <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The held request has no reset, so a register-port reset in the
  // middle of an access can never change what the core writes.
  always_ff @(posedge reg_clk) begin
    if (state == PORT_IDLE && reg_req && !done_seen && !reg_rst) begin
      held_write <= reg_write;
      held_word  <= reg_addr[11:2];
      held_wdata <= reg_wdata;
    end
  end

  // ------------------------------------------------------------------
  // clk side
  // ------------------------------------------------------------------
  logic        request_seen;
  logic        armed;
  logic        done_level;
  logic [31:0] result_rdata;
  logic        result_err;

  cdc_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // After a register-port reset the core waits for the request level to
  // be seen low, so a stale level is never taken as a new access.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // The access waits two cycles after the request is seen, so that the
  // register file can read in stages. A pending access also waits for
  // the core to leave reset.
  logic       pending;
  logic [1:0] settle;

  assign pending = request_seen && armed && !done_level;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0] && pending, pending};
    end
  end

  assign access_valid = settle[1] && pending && !core_rst && !port_rst;
  assign access_seen  = request_seen;
  assign access_write = held_write;
  assign access_word  = held_word;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      done_level <= 1'b0;
    end else if (access_valid) begin
      done_level <= 1'b1;
    end else if (!request_seen) begin
      done_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      result_rdata <= access_rdata;
      result_err   <= access_err;
    end
  end

  // ------------------------------------------------------------------
  // Result back in reg_clk
  // ------------------------------------------------------------------
  cdc_sync #(.WIDTH(1)) u_done_sync (
    .clk (reg_clk),
    .d   (done_level),
    .q   (done_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= 32'd0;
      reg_err   <= 1'b0;
    end else if (state == PORT_WAIT && done_seen) begin
      reg_rdata <= result_rdata;
      reg_err   <= result_err;
    end
  end

endmodule

// =====================================================================
// steer_window.sv: one class window with refusal replay
// =====================================================================

module steer_window import ha_pkg::*; #(
  parameter bit RELEASE = 1'b0,
  parameter int DEPTH   = 4
) (
  input  logic         clk,
  input  logic         rst,

  // Sends
  input  logic         append_valid,
  input  request_t     append_request,
  input  logic         resend_taken,
  output logic         open,
  output logic         resend_valid,
  output request_t     resend_request,
  output logic         restart,

  // Slice state
  input  logic         verdict_valid,
  input  verdict_t     verdict,
  input  retire_t      retire,
  input  pool_status_t pool,

  // Parking of the refused head
  output logic         park_check,
  output logic         park_valid,
  output request_t     head_request,
  output logic [5:0]   park_blocker,
  output logic         park_released,
  input  logic         park_full,
  input  logic         park_match,
  input  logic         park_grant,

  output logic         empty
);

  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  typedef enum logic [1:0] {
    NORMAL,
    REFUSED,
    WAIT_POOL,
    WAIT_LINE
  } mode_t;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  request_t      entries [DEPTH];
  pointer_t      head_pointer;
  pointer_t      send_pointer;
  pointer_t      tail_pointer;
  pointer_t      in_flight;
  mode_t         mode;
  verdict_kind_t refusal_kind;
  logic [5:0]    refusal_blocker;
  logic          refusal_retired;
  logic          window_match;
  logic          need_restart;

  // ------------------------------------------------------------------
  // Verdicts and notices
  // ------------------------------------------------------------------
  logic       accept;
  logic       refusal;
  logic [5:0] blocker_next;
  logic       notice_retired;

  assign accept  = verdict_valid && (mode == NORMAL) && (verdict.kind == VERDICT_ACCEPT);
  assign refusal = verdict_valid && (mode == NORMAL) && (verdict.kind != VERDICT_ACCEPT);

  // The notices of the refusal's own cycle are matched too
  steer_notice u_notice (
    .blocker      (refusal ? verdict.blocker : refusal_blocker),
    .retire       (retire),
    .blocker_next (blocker_next),
    .retired      (notice_retired)
  );

  // ------------------------------------------------------------------
  // Resolve
  // ------------------------------------------------------------------
  pointer_t count;
  logic     unsent;
  logic     scan_done;
  logic     resolve;
  logic     pool_usable;
  logic     scan_hit;

  // While refused nothing is sent, so the send pointer walks the
  // entries behind the head to look for the head's line.
  assign count          = tail_pointer - head_pointer;
  assign unsent         = (send_pointer != tail_pointer);
  assign scan_done      = (send_pointer == tail_pointer);
  assign resolve        = (mode == REFUSED) && (in_flight == '0) && scan_done;
  assign head_request   = entries[head_pointer[INDEX_BITS-1:0]];
  assign resend_request = entries[send_pointer[INDEX_BITS-1:0]];
  assign scan_hit       = (resend_request.line == head_request.line);

  // A request parked while one of its line sits behind it in the window
  // could be overtaken on resend, so it waits at the head instead.
  assign park_check    = resolve && (refusal_kind == VERDICT_LINE) && !refusal_retired;
  assign park_valid    = park_check && !park_full && !park_match && !window_match;
  assign park_blocker  = blocker_next;
  assign park_released = notice_retired;

  // A release may take the escape tracker
  always_comb begin
    if (refusal_kind == VERDICT_POOL_REQ) begin
      pool_usable = RELEASE ? pool.request_escape : pool.request_normal;
    end else begin
      pool_usable = pool.forward_normal || pool.forward_escape;
    end
  end

  // ------------------------------------------------------------------
  // Send side
  // ------------------------------------------------------------------
  always_comb begin
    case (mode)
      NORMAL:    resend_valid = unsent;
      WAIT_POOL: resend_valid = pool_usable;
      WAIT_LINE: resend_valid = refusal_retired;
      default:   resend_valid = 1'b0;
    endcase
  end

  assign open    = (mode == NORMAL) && !unsent && (count != pointer_t'(DEPTH));
  assign restart = need_restart;
  assign empty   = (count == '0);

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (append_valid) begin
      entries[tail_pointer[INDEX_BITS-1:0]] <= append_request;
    end
  end

  // ------------------------------------------------------------------
  // Refusal record
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (refusal) begin
      refusal_kind    <= (verdict.kind == VERDICT_BEHIND) ? VERDICT_RETRY : verdict.kind;
      refusal_blocker <= blocker_next;
      refusal_retired <= notice_retired;
      window_match    <= 1'b0;
    end else begin
      refusal_blocker <= blocker_next;
      refusal_retired <= refusal_retired || notice_retired;
      if ((mode == REFUSED) && !scan_done) begin
        window_match <= window_match || scan_hit;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pointers and mode
  // ------------------------------------------------------------------
  logic sent;

  assign sent = append_valid || resend_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pointer <= '0;
      send_pointer <= '0;
      tail_pointer <= '0;
      in_flight    <= '0;
      mode         <= NORMAL;
      need_restart <= 1'b0;
    end else begin
      in_flight    <= in_flight + pointer_t'(sent) - pointer_t'(verdict_valid);
      tail_pointer <= tail_pointer + pointer_t'(append_valid);

      if (sent) begin
        send_pointer <= send_pointer + 1'b1;
        need_restart <= 1'b0;
      end

      if (accept) begin
        head_pointer <= head_pointer + 1'b1;
      end

      if (refusal) begin
        mode         <= REFUSED;
        send_pointer <= head_pointer + 1'b1;
      end

      if ((mode == REFUSED) && !scan_done) begin
        send_pointer <= send_pointer + 1'b1;
      end

      if (resolve) begin
        if (park_check) begin
          if (park_valid && park_grant) begin
            head_pointer <= head_pointer + 1'b1;
            send_pointer <= head_pointer + 1'b1;
            mode         <= NORMAL;
            need_restart <= 1'b1;
          end else if (park_full || park_match || window_match) begin
            send_pointer <= head_pointer;
            mode         <= WAIT_LINE;
            need_restart <= 1'b1;
          end
        end else if ((refusal_kind == VERDICT_POOL_REQ) || (refusal_kind == VERDICT_POOL_FWD)) begin
          send_pointer <= head_pointer;
          mode         <= WAIT_POOL;
          need_restart <= 1'b1;
        end else begin
          send_pointer <= head_pointer;
          mode         <= NORMAL;
          need_restart <= 1'b1;
        end
      end

      if (((mode == WAIT_POOL) || (mode == WAIT_LINE)) && resend_taken) begin
        mode <= NORMAL;
      end
    end
  end

endmodule

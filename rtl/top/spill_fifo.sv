// =====================================================================
// spill_fifo.sv: one slice FIFO around its spill SRAM region
// =====================================================================

module spill_fifo import ha_pkg::*; (
  input  logic         clk,
  input  logic         rst,

  // Queue side
  input  logic         push,
  input  request_t     push_request,
  input  logic         pop,
  output logic         head_valid,
  output request_t     head_request,
  output logic [8:0]   count,
  output logic         empty,

  // SRAM side
  output logic         write_request,
  output logic [127:0] write_data,
  output logic [6:0]   write_word,
  input  logic         write_grant,
  output logic         read_request,
  output logic [6:0]   read_word,
  input  logic         read_grant,
  input  logic [127:0] read_data
);

  localparam int PAD = 64 - $bits(request_t);

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  request_t   head_entries [2];
  logic       head_read;
  logic [1:0] head_count;
  request_t   tail_entries [2];
  logic [1:0] tail_count;
  logic [7:0] words;
  logic       read_staged;
  logic       read_pending;
  logic       read_arriving;

  // ------------------------------------------------------------------
  // Moves
  // ------------------------------------------------------------------
  logic       direct;
  logic       move;
  logic       push_head;
  logic       push_tail;
  logic       head_write;
  logic       head_open;

  // The SRAM is bypassed only when it holds nothing, so that order is kept
  assign direct    = (words == 8'd0) && !read_staged && !read_pending && !read_arriving;
  assign move      = direct && (tail_count == 2'd1) && (head_count != 2'd2);
  assign push_head = push && head_open;
  assign push_tail = push && !push_head;

  assign head_write = head_read ^ head_count[0];

  assign write_request = (tail_count == 2'd2);
  assign write_data    = {{PAD{1'b0}}, tail_entries[1], {PAD{1'b0}}, tail_entries[0]};
  assign read_request  = (words != 8'd0) && (head_count == 2'd0) && !read_staged && !read_pending && !read_arriving;

  // Pad bits of the read word are never used
  logic unused_pad;

  assign unused_pad = ^{read_data[127 -: PAD], read_data[63 -: PAD]};

  assign head_valid   = (head_count != 2'd0);
  assign head_request = head_entries[head_read];

  // ------------------------------------------------------------------
  // Head pairs
  // ------------------------------------------------------------------

  // push comes late in the cycle, after the parking compare. The new
  // request is written into the free head slot whether or not it is
  // pushed, since head_count alone says what the slot holds, so push
  // only reaches the counters.
  assign head_open = direct && (tail_count == 2'd0) && (head_count != 2'd2);

  always_ff @(posedge clk) begin
    if (read_arriving) begin
      head_entries[head_write]  <= read_data[$bits(request_t)-1:0];
      head_entries[!head_write] <= read_data[64 +: $bits(request_t)];
    end else if (move) begin
      head_entries[head_write] <= tail_entries[0];
    end else if (head_open) begin
      head_entries[head_write] <= push_request;
    end
  end

  // ------------------------------------------------------------------
  // Tail pair
  // ------------------------------------------------------------------

  // Written in the same way, into the slot that a push would take
  always_ff @(posedge clk) begin
    if (write_request || move) begin
      tail_entries[0] <= push_request;
    end else begin
      tail_entries[tail_count[0]] <= push_request;
    end
  end

  // ------------------------------------------------------------------
  // Counters and pointers
  // ------------------------------------------------------------------

  // Each counter takes its next value from a choice made by the late
  // push and pop, so they select and do not carry.
  logic [1:0] head_base;
  logic [1:0] head_next;
  logic [1:0] tail_base;
  logic [1:0] tail_next;
  logic [8:0] count_next;
  logic       empty_next;
  logic [7:0] words_next;

  assign head_base = head_count + (read_arriving ? 2'd2 : 2'd0) + {1'b0, move};
  assign tail_base = (write_request || move) ? 2'd0 : tail_count;

  always_comb begin
    case ({push_head, pop})
      2'b10:   head_next = head_base + 2'd1;
      2'b01:   head_next = head_base - 2'd1;
      default: head_next = head_base;
    endcase
    tail_next = push_tail ? tail_base + 2'd1 : tail_base;
    case ({push, pop})
      2'b10:   count_next = count + 9'd1;
      2'b01:   count_next = count - 9'd1;
      default: count_next = count;
    endcase
    // One SRAM port, so a FIFO never gets a write and a read together
    if (write_grant) begin
      words_next = words + 8'd1;
    end else if (read_grant) begin
      words_next = words - 8'd1;
    end else begin
      words_next = words;
    end
    case (count)
      9'd0:    empty_next = !push;
      9'd1:    empty_next = pop && !push;
      default: empty_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_read     <= 1'b0;
      head_count    <= 2'd0;
      tail_count    <= 2'd0;
      words         <= 8'd0;
      write_word    <= 7'd0;
      read_word     <= 7'd0;
      read_staged   <= 1'b0;
      read_pending  <= 1'b0;
      read_arriving <= 1'b0;
      count         <= 9'd0;
      empty         <= 1'b1;
    end else begin
      head_read     <= head_read ^ pop;
      head_count    <= head_next;
      tail_count    <= tail_next;
      words         <= words_next;
      write_word    <= write_word + {6'd0, write_grant};
      read_word     <= read_word + {6'd0, read_grant};
      read_staged   <= read_grant;
      read_pending  <= read_staged;
      read_arriving <= read_pending;
      count         <= count_next;
      empty         <= empty_next;
    end
  end

endmodule

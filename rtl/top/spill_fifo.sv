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
  logic       read_pending;

  // ------------------------------------------------------------------
  // Moves
  // ------------------------------------------------------------------
  logic       direct;
  logic       move;
  logic       push_head;
  logic       push_tail;
  logic       head_write;

  // The SRAM is bypassed only when it holds nothing, so that order is kept
  assign direct    = (words == 8'd0) && !read_pending;
  assign move      = direct && (tail_count == 2'd1) && (head_count != 2'd2);
  assign push_head = push && direct && (tail_count == 2'd0) && (head_count != 2'd2);
  assign push_tail = push && !push_head;

  assign head_write = head_read ^ head_count[0];

  assign write_request = (tail_count == 2'd2);
  assign write_data    = {{PAD{1'b0}}, tail_entries[1], {PAD{1'b0}}, tail_entries[0]};
  assign read_request  = (words != 8'd0) && (head_count == 2'd0) && !read_pending;

  // Pad bits of the read word are never used
  logic unused_pad;

  assign unused_pad = ^{read_data[127 -: PAD], read_data[63 -: PAD]};

  assign head_valid   = (head_count != 2'd0);
  assign head_request = head_entries[head_read];

  // ------------------------------------------------------------------
  // Head pairs
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_entries[head_write]  <= read_data[$bits(request_t)-1:0];
      head_entries[!head_write] <= read_data[64 +: $bits(request_t)];
    end else if (move) begin
      head_entries[head_write] <= tail_entries[0];
    end else if (push_head) begin
      head_entries[head_write] <= push_request;
    end
  end

  // ------------------------------------------------------------------
  // Tail pair
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (write_request || move) begin
      if (push_tail) begin
        tail_entries[0] <= push_request;
      end
    end else if (push_tail) begin
      tail_entries[tail_count[0]] <= push_request;
    end
  end

  // ------------------------------------------------------------------
  // Counters and pointers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      head_read    <= 1'b0;
      head_count   <= 2'd0;
      tail_count   <= 2'd0;
      words        <= 8'd0;
      write_word   <= 7'd0;
      read_word    <= 7'd0;
      read_pending <= 1'b0;
      count        <= 9'd0;
      empty        <= 1'b1;
    end else begin
      head_read  <= head_read ^ pop;
      head_count <= head_count - {1'b0, pop} + (read_pending ? 2'd2 : 2'd0) + {1'b0, move} + {1'b0, push_head};

      if (write_request || move) begin
        tail_count <= {1'b0, push_tail};
      end else begin
        tail_count <= tail_count + {1'b0, push_tail};
      end

      words        <= words + {7'd0, write_grant} - {7'd0, read_grant};
      write_word   <= write_word + {6'd0, write_grant};
      read_word    <= read_word + {6'd0, read_grant};
      read_pending <= read_grant;
      count        <= count + {8'd0, push} - {8'd0, pop};
      empty        <= (count == 9'd1) ? (pop && !push) : ((count == 9'd0) && !push);
    end
  end

endmodule

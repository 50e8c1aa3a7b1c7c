module crd_lane_stream #(
  parameter int REGION_BASE = 0,
  parameter int REGION_WORDS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_write,
  input  logic [6:0]   word_address,
  input  logic         word_last,
  input  logic         word_crc_bad,
  input  logic         mark_valid,
  input  logic         mark_last,
  input  logic         mark_dropped,
  input  logic [7:0]   write_words,
  output logic [7:0]   read_words,
  output logic         fetch_request,
  output logic [6:0]   fetch_address,
  input  logic         fetch_grant,
  input  logic [63:0]  fetch_data,
  input  logic [1:0]   pop_count,
  input  logic [1:0]   pop_bound,
  input  logic         drain,
  input  logic         next_block,
  output logic [7:0]   first_byte,
  output logic [7:0]   second_byte,
  output logic [5:0]   byte_count,
  output logic [5:0]   supply_next,
  output logic         exhausted,
  output logic         block_done,
  output logic         block_crc_bad,
  output logic         block_dropped
);

  localparam int OFFSET_BITS = $clog2(REGION_WORDS);

  logic [REGION_WORDS-1:0] flag_last;
  logic [REGION_WORDS-1:0] flag_crc_bad;
  logic [REGION_WORDS-1:0] flag_dropped;
  logic                    dropped_pending;

  logic         at_end;
  logic         fetch_pending;
  logic         pending_last;

  logic [OFFSET_BITS-1:0] write_offset;
  logic [OFFSET_BITS-1:0] newest_offset;
  logic [OFFSET_BITS-1:0] read_offset;
  logic [7:0]             newest_word;
  logic [7:0]             available;
  logic                   current_last;
  logic                   fetchable;

  assign write_offset = word_address[OFFSET_BITS-1:0];
  assign newest_word = write_words - 8'd1;
  assign newest_offset = newest_word[OFFSET_BITS-1:0];
  assign read_offset = read_words[OFFSET_BITS-1:0];
  assign available = write_words - read_words;
  assign current_last = flag_last[read_offset];

  // the newest word is held back until a later word or its last flag shows
  // up, because a mark can still set the flag on it
  assign fetchable = (available >= 8'd2) || ((available == 8'd1) && current_last);

  // availability is registered: it only grows but for this reader's own
  // fetches, and the cycle after a fetch is blocked by the pending word
  logic fetchable_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetchable_seen <= 1'b0;
    end else begin
      fetchable_seen <= fetchable;
    end
  end

  assign fetch_request = !at_end && !fetch_pending && fetchable_seen && (drain || (word_count != 3'd4));
  assign fetch_address = 7'(REGION_BASE) + 7'(read_offset);

  // word flags; an entry is three bits, so the flags share one gate
  logic flag_clock;

  crd_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (word_write || (mark_valid && mark_last)),
    .test_enable (scan_en),
    .gated_clk   (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (word_write) begin
      flag_last[write_offset] <= word_last;
      flag_crc_bad[write_offset] <= word_last && word_crc_bad;
      flag_dropped[write_offset] <= word_last && (dropped_pending || (mark_valid && mark_dropped));
    end
    if (mark_valid && mark_last) begin
      flag_last[newest_offset] <= 1'b1;
      flag_dropped[newest_offset] <= dropped_pending || mark_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_pending <= 1'b0;
    end else if ((word_write && word_last) || (mark_valid && mark_last)) begin
      dropped_pending <= 1'b0;
    end else if (mark_valid && mark_dropped) begin
      dropped_pending <= 1'b1;
    end
  end

  // read position, clocked on the request, which holds every grant and is
  // not as deep as the arbiter
  logic read_clock;

  crd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fetch_request || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_words <= 8'd0;
      pending_last <= 1'b0;
    end else if (!next_block && fetch_grant) begin
      read_words <= read_words + 8'd1;
      pending_last <= current_last;
    end
  end

  // block end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_end <= 1'b0;
      fetch_pending <= 1'b0;
      block_done <= 1'b0;
      block_crc_bad <= 1'b0;
      block_dropped <= 1'b0;
    end else if (next_block) begin
      at_end <= 1'b0;
      fetch_pending <= 1'b0;
      block_done <= 1'b0;
      block_crc_bad <= 1'b0;
      block_dropped <= 1'b0;
    end else begin
      fetch_pending <= fetch_grant;
      if (fetch_grant && current_last) begin
        at_end <= 1'b1;
        block_crc_bad <= flag_crc_bad[read_offset];
        block_dropped <= flag_dropped[read_offset];
      end
      if (drain && at_end && !fetch_pending) begin
        block_done <= 1'b1;
      end
    end
  end

  // byte window: a ring of four words, written at the tail word and read
  // at a byte pointer, so a pop only moves the pointer; four words cover
  // five symbols in flight at two bytes each with room for the next word
  logic [31:0][7:0] ring;
  logic [1:0]       tail;
  logic [4:0]       head;
  logic [2:0]       word_count;
  logic [3:0]       offset_sum;

  assign offset_sum = {1'b0, head[2:0]} + {2'd0, pop_count};

  always_ff @(posedge clk) begin
    if (!rst_n || drain || next_block) begin
      byte_count <= 6'd0;
      word_count <= 3'd0;
      head <= 5'd0;
      tail <= 2'd0;
    end else begin
      head <= head + 5'(pop_count);
      if (fetch_pending) begin
        // the block's last four bytes are its crc
        byte_count <= byte_count - 6'(pop_count) + (pending_last ? 6'd4 : 6'd8);
        word_count <= word_count - 3'(offset_sum[3]) + 3'd1;
        tail <= tail + 2'd1;
      end else begin
        byte_count <= byte_count - 6'(pop_count);
        word_count <= word_count - 3'(offset_sum[3]);
      end
    end
  end

  // one gate per ring word, opened at the tail
  for (genvar word = 0; word < 4; word++) begin : g_ring
    logic        word_clock;
    logic [63:0] word_data;

    crd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (fetch_pending && (tail == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= fetch_data;
    end

    assign ring[8*word +: 8] = word_data;
  end

  assign first_byte = ring[head];
  assign second_byte = ring[head + 5'd1];
  assign exhausted = at_end && !fetch_pending;

  // bytes in the window next cycle, at least; a word granted now is left
  // out, and a symbol in the add stage counts as two bytes whatever it
  // takes, which keeps the arbiter and the add stage off this path
  always_comb begin
    if (drain || next_block) begin
      supply_next = 6'd0;
    end else begin
      supply_next = byte_count - 6'(pop_bound) + (fetch_pending ? (pending_last ? 6'd4 : 6'd8) : 6'd0);
    end
  end

endmodule

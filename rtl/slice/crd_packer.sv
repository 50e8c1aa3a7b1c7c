module crd_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         info_valid,
  input  logic [129:0] info_data,
  output logic         info_ready,
  input  logic         read_built,
  input  logic         read_page_bad,
  output logic [4:0]   read_entry,
  input  logic [31:0]  read_bases,
  output logic         read_release,

  input  logic         quality_valid,
  input  logic [7:0]   quality_data,
  input  logic         quality_error,
  output logic         quality_ready,

  output logic         breach,
  output logic         page_sent,
  output logic         idle,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  output logic         rec_last,
  input  logic         rec_ready,
  output logic         evt_record
);

  import crd_pkg::*;

  localparam logic [7:0] BOUND_STATUS = 8'(1 << STATUS_BOUND);

  // quality ring, one entry per beat of a record
  logic [5:0]             ring_write;
  logic [5:0]             ring_read;
  logic [5:0]             ring_start;
  logic [5:0]             ring_used;
  logic                   ring_room;
  logic [31:0][63:0]      ring_data;
  logic                   ring_push;
  logic [63:0]            ring_push_data;

  assign ring_used = ring_write - ring_read;
  assign ring_room = (ring_used != 6'd32);

  for (genvar entry = 0; entry < 32; entry++) begin : g_ring
    logic        entry_clk;
    logic [63:0] data;

    crd_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_push && ring_write[4:0] == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= ring_push_data;
    end

    assign ring_data[entry] = data;
  end

  // records waiting for output, their quality scores complete
  logic         pending_push;
  logic [128:0] pending_push_data;
  logic         pending_full;
  logic         pending_valid;
  logic [128:0] pending_data;
  logic         pending_pop;

  crd_small_fifo #(.WIDTH(129), .DEPTH(2)) u_pending_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (pending_push),
    .push_window (pending_push),
    .push_data   (pending_push_data),
    .full        (pending_full),
    .pop_valid   (pending_valid),
    .pop_data    (pending_data),
    .pop         (pending_pop)
  );

  // quality collection in record order
  logic        collecting;
  logic        converting;
  logic [8:0]  collected;
  logic [2:0]  filled;
  logic [63:0] assembly;
  logic [7:0]  kind;
  logic [8:0]  length;
  logic        start_read;
  logic        pass_other;
  logic        take;
  logic        take_last;
  logic        quality_bad;
  logic [63:0] merged;

  assign kind = info_data[127:120];
  assign length = info_data[104:96];

  assign start_read = !collecting && info_valid && kind == KIND_READ && !converting;
  assign pass_other = !collecting && info_valid && !start_read && !pending_full;
  assign take_last = (collected + 9'd1 == length);
  assign quality_bad = collecting && quality_valid && quality_error && !pending_full;
  assign take = collecting && quality_valid && !quality_error && ring_room && (!take_last || !pending_full);
  assign quality_ready = take || quality_bad;

  // decoded index for the same reason as the lane stream's byte window
  always_comb begin
    merged = assembly;
    for (int position = 0; position < 8; position++) begin
      if (filled == 3'(position)) begin
        merged[8 * position +: 8] = quality_data;
      end
    end
  end

  assign ring_push = take && (filled == 3'd7 || take_last);
  assign ring_push_data = merged;

  always_comb begin
    pending_push = 1'b0;
    pending_push_data = info_data[128:0];
    if (quality_bad || (pass_other && kind == KIND_READ)) begin
      pending_push = 1'b1;
      pending_push_data = {1'b1, KIND_ERROR, BOUND_STATUS, 80'd0, info_data[31:0]};
    end else if (take && take_last) begin
      pending_push = 1'b1;
    end else if (pass_other) begin
      pending_push = 1'b1;
    end
  end

  assign info_ready = pass_other || quality_bad || (take && take_last);

  // a collection step holds every start, take and failure of a record, ahead
  // of the length compare and the room checks
  logic collect_step;
  logic collect_clock;

  assign collect_step = start_read || (collecting && quality_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      converting <= 1'b0;
      breach <= 1'b0;
    end else begin
      breach <= 1'b0;
      if (start_read) begin
        collecting <= 1'b1;
      end else if (quality_bad || (take && take_last)) begin
        collecting <= 1'b0;
      end
      if (quality_bad) begin
        breach <= 1'b1;
        converting <= 1'b1;
      end else if (pass_other && info_data[129] && !converting) begin
        breach <= 1'b1;
        converting <= 1'b1;
      end else if (pass_other && kind == KIND_TRAILER) begin
        converting <= 1'b0;
      end
    end
  end

  crd_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (collect_clock)
  );

  // the entries of a record that failed are taken back
  always_ff @(posedge collect_clock) begin
    if (!rst_n) begin
      ring_write <= 6'd0;
    end else if (quality_bad) begin
      ring_write <= ring_start;
    end else if (ring_push) begin
      ring_write <= ring_write + 6'd1;
    end
  end

  always_ff @(posedge collect_clock) begin
    if (start_read) begin
      collected <= 9'd0;
      filled <= 3'd0;
      ring_start <= ring_write;
    end else if (take) begin
      collected <= collected + 9'd1;
      filled <= filled + 3'd1;
      assembly <= merged;
    end
  end

  // output of records
  logic        emitting;
  logic [4:0]  beat;
  logic [8:0]  emit_length;
  logic [7:0]  out_kind;
  logic        out_has_buffer;
  logic        header_go;
  logic        beat_go;
  logic [8:0]  remaining;
  logic        final_beat;
  logic [3:0]  needed;

  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         push_read;
  logic         push_ready;

  assign out_kind = pending_data[127:120];
  assign out_has_buffer = pending_data[128];
  assign header_go = !emitting && pending_valid && (!out_has_buffer || read_built) && push_ready;
  assign beat_go = emitting && push_ready;
  assign remaining = emit_length - {beat, 3'b000};
  assign final_beat = (remaining <= 9'd8);
  assign needed = final_beat ? remaining[3:0] : 4'd8;

  assign pending_pop = (header_go && out_kind != KIND_READ) || (beat_go && final_beat);
  assign read_release = (header_go && out_kind != KIND_READ && out_has_buffer) || (beat_go && final_beat);
  assign read_entry = beat;

  function automatic logic [7:0] letter(input logic [3:0] code);
    case (code)
      4'd1: letter = "A";
      4'd2: letter = "C";
      4'd4: letter = "G";
      4'd8: letter = "T";
      default: letter = "N";
    endcase
  endfunction

  logic [63:0] beat_letters;
  logic [63:0] beat_quality;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      if (4'(position) < needed) begin
        beat_letters[8 * position +: 8] = letter(read_bases[4 * position +: 4]);
        beat_quality[8 * position +: 8] = ring_data[ring_read[4:0]][8 * position +: 8];
      end else begin
        beat_letters[8 * position +: 8] = 8'd0;
        beat_quality[8 * position +: 8] = 8'd0;
      end
    end
  end

  always_comb begin
    push = header_go || beat_go;
    push_last = (header_go && out_kind != KIND_READ) || (beat_go && final_beat);
    push_read = beat_go;
    push_data = pending_data[127:0];
    if (beat_go) begin
      push_data = {beat_quality, beat_letters};
    end else if (out_kind == KIND_READ && read_page_bad) begin
      push_data[112 + STATUS_REFERENCE] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      page_sent <= 1'b0;
    end else begin
      page_sent <= header_go && out_kind == KIND_READ && read_page_bad;
      if (header_go && out_kind == KIND_READ) begin
        emitting <= 1'b1;
      end else if (beat_go && final_beat) begin
        emitting <= 1'b0;
      end
    end
  end

  // every header and beat is a push
  logic push_clock;

  crd_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (push_clock)
  );

  always_ff @(posedge push_clock) begin
    if (!rst_n) begin
      ring_read <= 6'd0;
    end else if (beat_go) begin
      ring_read <= ring_read + 6'd1;
    end
  end

  always_ff @(posedge push_clock) begin
    if (header_go) begin
      beat <= 5'd0;
      emit_length <= pending_data[104:96];
    end else if (beat_go) begin
      beat <= beat + 5'd1;
    end
  end

  // output register and skid register
  logic         out_read;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_read;
  logic         out_load;

  assign push_ready = !skid_valid;
  assign out_load = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      skid_valid <= 1'b0;
      evt_record <= 1'b0;
    end else begin
      evt_record <= rec_valid && rec_ready && rec_last && out_read;
      if (out_load) begin
        rec_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // the output register loads on the ready port, so it stays on the free
  // clock; the skid register loads only on a push, with the ready as its select
  always_ff @(posedge clk) begin
    if (out_load) begin
      rec_data <= skid_valid ? skid_data : push_data;
      rec_last <= skid_valid ? skid_last : push_last;
      out_read <= skid_valid ? skid_read : push_read;
    end
  end

  always_ff @(posedge push_clock) begin
    if (push && !out_load) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_read <= push_read;
    end
  end

  assign idle = !collecting && !emitting && !pending_valid && !info_valid;

endmodule

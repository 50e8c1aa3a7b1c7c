module crd_block_input #(
  parameter int LANES = crd_pkg::SLICE_LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             blk_valid,
  input  logic [127:0]     blk_data,
  input  logic [3:0]       blk_series,
  input  logic             blk_eob,
  input  logic             blk_crc_bad,
  output logic             blk_credit_valid,
  output logic [3:0]       blk_credit_series,

  output logic             fifo_write_valid,
  output logic [2:0]       fifo_write_lane,
  output logic [6:0]       fifo_write_address,
  output logic [63:0]      fifo_write_data,
  output logic [3:0]       fifo_write_series,
  output logic             fifo_write_last,
  output logic             fifo_write_crc_bad,
  output logic             mark_valid,
  output logic [3:0]       mark_series,
  output logic             mark_last,
  output logic             mark_dropped,
  output logic [13:0][7:0] stream_write_words,
  input  logic [13:0][7:0] stream_read_words,

  output logic             evt_spacing
);

  localparam int STREAMS = crd_pkg::SERIES_COUNT;

  // lane, region base and region size of every series
  function automatic logic [15:0][2:0] lane_table();
    lane_table = '0;
    for (int series = 0; series < STREAMS; series++) begin
      lane_table[series] = 3'(crd_pkg::lane_of_series(series, LANES));
    end
  endfunction

  function automatic logic [15:0][6:0] base_table();
    int lane;
    base_table = '0;
    for (int series = 0; series < STREAMS; series++) begin
      lane = crd_pkg::lane_of_series(series, LANES);
      base_table[series] = 7'(crd_pkg::slot_of_series(series, LANES) * crd_pkg::region_words(lane, LANES));
    end
  endfunction

  function automatic logic [15:0][6:0] mask_table();
    mask_table = '0;
    for (int series = 0; series < STREAMS; series++) begin
      mask_table[series] = 7'(crd_pkg::region_words(crd_pkg::lane_of_series(series, LANES), LANES) - 1);
    end
  endfunction

  // series 14 and 15 never write, their entries are left at 0
  localparam logic [15:0][2:0] SERIES_LANE = lane_table();
  localparam logic [15:0][6:0] SERIES_BASE = base_table();
  localparam logic [15:0][6:0] SERIES_MASK = mask_table();

  // port registers
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [3:0]   beat_series;
  logic         beat_eob;
  logic         beat_crc_bad;
  logic         previous_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      beat_valid <= blk_valid;
      previous_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= blk_data;
    beat_series <= blk_series;
    beat_eob <= blk_eob;
    beat_crc_bad <= blk_crc_bad;
  end

  // spacing rule
  logic beat_accept;
  logic beat_drop;

  assign beat_accept = beat_valid && !previous_valid && (beat_series < 4'(STREAMS));
  assign beat_drop = beat_valid && previous_valid && (beat_series < 4'(STREAMS));

  // per-stream word counters, advanced when a write is issued
  logic [STREAMS-1:0][6:0] issued_words;
  logic [6:0]              issued_now;
  logic                    second_pending;
  logic [63:0]             second_data;
  logic [3:0]              second_series;
  logic                    second_eob;
  logic                    second_crc_bad;
  logic [3:0]              write_series;

  assign write_series = second_pending ? second_series : beat_series;

  always_comb begin
    issued_now = 7'd0;
    for (int series = 0; series < STREAMS; series++) begin
      if (write_series == 4'(series)) begin
        issued_now = issued_words[series];
      end
    end
  end

  logic write_issue;
  assign write_issue = beat_accept || second_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      fifo_write_valid <= 1'b0;
    end else begin
      second_pending <= beat_accept;
      fifo_write_valid <= write_issue;
    end
  end

  for (genvar series = 0; series < STREAMS; series++) begin : g_issued
    logic       issued_clock;
    logic [6:0] words;

    crd_clock_gate u_issued_gate (
      .clk         (clk),
      .enable      ((write_issue && (write_series == 4'(series))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (issued_clock)
    );

    always_ff @(posedge issued_clock) begin
      if (!rst_n) begin
        words <= 7'd0;
      end else begin
        words <= words + 7'd1;
      end
    end

    assign issued_words[series] = words;
  end

  // second half of an accepted beat
  logic second_clock;

  crd_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= beat_data[127:64];
    second_series <= beat_series;
    second_eob <= beat_eob;
    second_crc_bad <= beat_crc_bad;
  end

  // the write fields load only with a write, because every reader
  // qualifies them with fifo_write_valid
  logic write_clock;

  crd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    fifo_write_lane <= SERIES_LANE[write_series];
    fifo_write_address <= SERIES_BASE[write_series] | (issued_now & SERIES_MASK[write_series]);
    fifo_write_series <= write_series;
    fifo_write_data <= second_pending ? second_data : beat_data[63:0];
    fifo_write_last <= second_pending && second_eob;
    fifo_write_crc_bad <= second_pending && second_eob && second_crc_bad;
  end

  // written words become visible one cycle after the write
  for (genvar series = 0; series < STREAMS; series++) begin : g_written
    logic       written_clock;
    logic [7:0] words;

    crd_clock_gate u_written_gate (
      .clk         (clk),
      .enable      ((fifo_write_valid && (fifo_write_series == 4'(series))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (written_clock)
    );

    always_ff @(posedge written_clock) begin
      if (!rst_n) begin
        words <= 8'd0;
      end else begin
        words <= words + 8'd1;
      end
    end

    assign stream_write_words[series] = words;
  end

  // marks of a dropped beat
  // delayed by two cycles so that they follow the last word of the beat before
  logic       drop_valid;
  logic [3:0] drop_series;
  logic       drop_eob;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      mark_valid <= 1'b0;
      evt_spacing <= 1'b0;
    end else begin
      drop_valid <= beat_drop;
      mark_valid <= drop_valid;
      evt_spacing <= beat_drop;
    end
  end

  // mark fields load with their valid, which qualifies every read
  logic drop_clock;
  logic mark_clock;

  crd_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (beat_drop),
    .test_enable (scan_en),
    .gated_clk   (drop_clock)
  );

  crd_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (drop_valid),
    .test_enable (scan_en),
    .gated_clk   (mark_clock)
  );

  always_ff @(posedge drop_clock) begin
    drop_series <= beat_series;
    drop_eob <= beat_eob;
  end

  always_ff @(posedge mark_clock) begin
    mark_series <= drop_series;
    mark_last <= drop_eob;
  end

  assign mark_dropped = 1'b1;

  // credits, one per two words freed, round-robin over the streams
  logic [STREAMS-1:0][6:0] credited_beats;
  logic [15:0]             credit_pending;
  logic [3:0]              last_grant;
  logic                    grant_valid;
  logic [3:0]              grant_series;

  always_comb begin
    credit_pending = '0;
    for (int series = 0; series < STREAMS; series++) begin
      credit_pending[series] = (stream_read_words[series][7:1] != credited_beats[series]);
    end
  end

  always_comb begin
    grant_valid = 1'b0;
    grant_series = 4'd0;
    for (int step = STREAMS; step >= 1; step--) begin
      logic [3:0] candidate;
      candidate = 4'((int'(last_grant) + step) % STREAMS);
      if (credit_pending[candidate]) begin
        grant_valid = 1'b1;
        grant_series = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_credit_valid <= 1'b0;
    end else begin
      blk_credit_valid <= grant_valid;
    end
  end

  // a dropped beat owes its credit too, so it counts as one beat not yet
  // credited; a counter is clocked while its credit is pending, which holds
  // under every grant and is not as deep as the arbiter
  for (genvar series = 0; series < STREAMS; series++) begin : g_credited
    logic       credited_clock;
    logic       granted;
    logic       dropped;
    logic [6:0] beats;

    assign granted = grant_valid && (grant_series == 4'(series));
    assign dropped = beat_drop && (beat_series == 4'(series));

    crd_clock_gate u_credited_gate (
      .clk         (clk),
      .enable      (credit_pending[series] || dropped || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (credited_clock)
    );

    always_ff @(posedge credited_clock) begin
      if (!rst_n) begin
        beats <= 7'd0;
      end else if (granted && !dropped) begin
        beats <= beats + 7'd1;
      end else if (dropped && !granted) begin
        beats <= beats - 7'd1;
      end
    end

    assign credited_beats[series] = beats;
  end

  logic grant_clock;

  crd_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    if (!rst_n) begin
      last_grant <= 4'(STREAMS - 1);
      blk_credit_series <= 4'd0;
    end else begin
      last_grant <= grant_series;
      blk_credit_series <= grant_series;
    end
  end

endmodule

module crd_decoder #(
  parameter int LANES = crd_pkg::SLICE_LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fifo_write_valid,
  input  logic [2:0]        fifo_write_lane,
  input  logic [6:0]        fifo_write_address,
  input  logic [63:0]       fifo_write_data,
  input  logic [3:0]        fifo_write_series,
  input  logic              fifo_write_last,
  input  logic              fifo_write_crc_bad,
  input  logic              mark_valid,
  input  logic [3:0]        mark_series,
  input  logic              mark_last,
  input  logic              mark_dropped,
  input  logic [13:0][7:0]  stream_write_words,
  output logic [13:0][7:0]  stream_read_words,
  input  logic [23:0]       window_base,
  input  logic              enable,
  output logic              slice_start,
  output logic [31:0]       slice_number,
  output logic [31:0]       slice_records,
  output logic [31:0]       slice_ref_start,
  output logic [31:0]       slice_ref_span,
  output logic [39:0]       slice_subst,
  output logic              slice_abort,
  output logic [7:0]        slice_status,
  output logic              slice_blocks_done,
  input  logic              slice_done,
  input  logic              slice_records_done,
  input  logic              record_breach,
  output logic [13:0]       symbol_valid,
  output logic [13:0][7:0]  symbol_data,
  output logic [13:0]       symbol_error,
  input  logic [13:0]       symbol_ready,
  output logic              evt_crc,
  output logic              evt_layout,
  output logic              evt_table,
  output logic              evt_window,
  output logic              evt_bound
);

  function automatic logic [13:0][2:0] lane_table();
    logic [13:0][2:0] result;
    for (int series = 0; series < 14; series++) begin
      result[series] = 3'(crd_pkg::lane_of_series(series, LANES));
    end
    return result;
  endfunction

  localparam logic [13:0][2:0] LANE_OF = lane_table();

  // the lane code has room for seven lanes, so reads hold it below LANES
  function automatic logic [2:0] bounded(input logic [2:0] lane);
    return (lane < 3'(LANES)) ? lane : 3'(LANES - 1);
  endfunction

  // unpacker
  logic [3:0]        unpack_series;
  logic [2:0]        unpack_lane;
  logic              unpack_pop;
  logic              unpack_skip;
  logic              table_write;
  logic              table_read;
  logic [5:0]        table_row;
  logic [767:0]      table_data;
  logic              table_spill;
  logic              readback_force;
  logic              readback_spill;
  logic [5:0]        readback_field;
  logic              context_write;
  logic              context_order1;
  logic              context_wide;
  logic              context_failed;
  logic [5:0]        context_row_base;
  logic [2:0][12:0]  context_bounds;
  logic [31:0]       context_stream_bytes;
  logic [31:0]       context_raw_size;
  logic [3:0][31:0]  context_states;
  logic              map_write;
  logic [7:0]        map_byte;
  logic              error_layout;
  logic              error_table;
  logic              error_window;
  logic              error_bound;

  logic [LANES-1:0][13:0][7:0]  lane_read_words;
  logic [LANES-1:0][7:0]        lane_unpack_byte;
  logic [LANES-1:0]             lane_unpack_byte_valid;
  logic [LANES-1:0]             lane_unpack_exhausted;
  logic [LANES-1:0][11:0]       lane_readback_data;
  logic [LANES-1:0][13:0]       lane_block_done;
  logic [LANES-1:0][13:0]       lane_block_crc_bad;
  logic [LANES-1:0][13:0]       lane_block_dropped;
  logic [LANES-1:0][13:0]       lane_symbol_valid;
  logic [LANES-1:0][13:0][7:0]  lane_symbol_data;
  logic [LANES-1:0][13:0]       lane_symbol_error;

  crd_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .enable               (enable),
    .window_base          (window_base),
    .slice_done           (slice_done),
    .stream_series        (unpack_series),
    .stream_lane          (unpack_lane),
    .stream_pop           (unpack_pop),
    .stream_skip          (unpack_skip),
    .stream_byte          (lane_unpack_byte[bounded(unpack_lane)]),
    .stream_byte_valid    (lane_unpack_byte_valid[bounded(unpack_lane)]),
    .stream_exhausted     (lane_unpack_exhausted[bounded(unpack_lane)]),
    .table_write          (table_write),
    .table_read           (table_read),
    .table_row            (table_row),
    .table_data           (table_data),
    .table_spill          (table_spill),
    .readback_force       (readback_force),
    .readback_spill       (readback_spill),
    .readback_field       (readback_field),
    .readback_data        (readback_spill ? lane_readback_data[0] : lane_readback_data[bounded(unpack_lane)]),
    .context_write        (context_write),
    .context_order1       (context_order1),
    .context_wide         (context_wide),
    .context_failed       (context_failed),
    .context_row_base     (context_row_base),
    .context_bounds       (context_bounds),
    .context_stream_bytes (context_stream_bytes),
    .context_raw_size     (context_raw_size),
    .context_states       (context_states),
    .map_write            (map_write),
    .map_byte             (map_byte),
    .slice_number         (slice_number),
    .slice_records        (slice_records),
    .slice_ref_start      (slice_ref_start),
    .slice_ref_span       (slice_ref_span),
    .slice_subst          (slice_subst),
    .slice_start          (slice_start),
    .error_layout         (error_layout),
    .error_table          (error_table),
    .error_window         (error_window),
    .error_bound          (error_bound)
  );

  // the block input's writes and marks are registered here, together with
  // its word counts, so that a word is never counted before it is written
  logic              write_valid;
  logic [2:0]        write_lane;
  logic [6:0]        write_address;
  logic [63:0]       write_data;
  logic [3:0]        write_series;
  logic              write_last;
  logic              write_crc_bad;
  logic              marked;
  logic [3:0]        marked_series;
  logic              marked_last;
  logic              marked_dropped;
  logic [13:0][7:0]  written_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      marked <= 1'b0;
      written_words <= '0;
    end else begin
      write_valid <= fifo_write_valid;
      marked <= mark_valid;
      written_words <= stream_write_words;
    end
  end

  // the lanes read a write or a mark only under its valid, and both valids
  // leave the block input from registers
  logic write_clock;
  logic mark_clock;

  crd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fifo_write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  crd_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_valid),
    .test_enable (scan_en),
    .gated_clk   (mark_clock)
  );

  always_ff @(posedge write_clock) begin
    write_lane <= fifo_write_lane;
    write_address <= fifo_write_address;
    write_data <= fifo_write_data;
    write_series <= fifo_write_series;
    write_last <= fifo_write_last;
    write_crc_bad <= fifo_write_crc_bad;
  end

  always_ff @(posedge mark_clock) begin
    marked_series <= mark_series;
    marked_last <= mark_last;
    marked_dropped <= mark_dropped;
  end

  // lanes
  logic       decode_run;
  logic [2:0] mark_lane;
  assign mark_lane = (marked_series < 4'd14) ? LANE_OF[marked_series] : 3'd7;

  // a lane stops and drains its streams on an abort, and also once every
  // record has left, because a series may hold symbols that no record takes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic selected;
    logic table_selected;
    logic readback_selected;
    logic offer;

    assign selected = (unpack_lane == 3'(lane));

    // staged rows past a lane's end are kept in lane 0
    assign table_selected = table_spill ? (lane == 0) : selected;
    assign readback_selected = readback_spill ? (lane == 0) : selected;

    // symbols are offered while decoding runs without an abort; each lane
    // has its own copy of this register, formed from the next values
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offer <= 1'b0;
      end else begin
        offer <= (decode_run || slice_start) && !slice_done && !slice_abort && !record_breach
              && !(error_layout || error_table || error_window || error_bound);
      end
    end

    crd_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .fifo_write_valid     (write_valid && (write_lane == 3'(lane))),
      .fifo_write_address   (write_address),
      .fifo_write_data      (write_data),
      .fifo_write_series    (write_series),
      .fifo_write_last      (write_last),
      .fifo_write_crc_bad   (write_crc_bad),
      .mark_valid           (marked && (mark_lane == 3'(lane))),
      .mark_series          (marked_series),
      .mark_last            (marked_last),
      .mark_dropped         (marked_dropped),
      .stream_write_words   (written_words),
      .stream_read_words    (lane_read_words[lane]),
      .unpack_series        (unpack_series),
      .unpack_pop           (unpack_pop && selected),
      .unpack_skip          (unpack_skip && selected),
      .unpack_byte          (lane_unpack_byte[lane]),
      .unpack_byte_valid    (lane_unpack_byte_valid[lane]),
      .unpack_exhausted     (lane_unpack_exhausted[lane]),
      .table_write          (table_write && table_selected),
      .table_read           (table_read && table_selected),
      .table_row            (table_row),
      .table_data           (table_data),
      .readback_force       (readback_force && readback_selected),
      .readback_field       (readback_field),
      .readback_data        (lane_readback_data[lane]),
      .context_write        (context_write && selected),
      .context_series       (unpack_series),
      .context_order1       (context_order1),
      .context_wide         (context_wide),
      .context_failed       (context_failed),
      .context_row_base     (context_row_base),
      .context_bounds       (context_bounds),
      .context_stream_bytes (context_stream_bytes),
      .context_raw_size     (context_raw_size),
      .context_states       (context_states),
      .map_write            (map_write && selected),
        .map_byte             (map_byte),
      .decode_run           (decode_run),
      .abort                (slice_abort || slice_records_done),
      .offer                (offer),
      .next_block           (slice_done),
      .block_done           (lane_block_done[lane]),
      .block_crc_bad        (lane_block_crc_bad[lane]),
      .block_dropped        (lane_block_dropped[lane]),
      .symbol_valid         (lane_symbol_valid[lane]),
      .symbol_data          (lane_symbol_data[lane]),
      .symbol_error         (lane_symbol_error[lane]),
      .symbol_ready         (symbol_ready)
    );
  end

  // per series view
  logic [13:0] block_done;
  logic [13:0] block_crc_bad;
  logic [13:0] block_dropped;

  for (genvar series = 0; series < 14; series++) begin : g_series
    localparam int LANE = crd_pkg::lane_of_series(series, LANES);

    assign stream_read_words[series] = lane_read_words[LANE][series];
    assign block_done[series] = lane_block_done[LANE][series];
    assign block_crc_bad[series] = lane_block_crc_bad[LANE][series];
    assign block_dropped[series] = lane_block_dropped[LANE][series];
    assign symbol_valid[series] = lane_symbol_valid[LANE][series];
    assign symbol_data[series] = lane_symbol_data[LANE][series];
    assign symbol_error[series] = lane_symbol_error[LANE][series];
  end

  // container slice state
  logic [13:0] done_seen;
  logic [13:0] newly_done;
  logic [13:0] crc_pending;

  assign newly_done = block_done & ~done_seen;


  always_ff @(posedge clk) begin
    if (!rst_n || slice_done) begin
      decode_run <= 1'b0;
      slice_blocks_done <= 1'b0;
      slice_abort <= 1'b0;
      slice_status <= 8'd0;
      done_seen <= 14'd0;
    end else begin
      done_seen <= block_done;
      // the status of the last block lands with done_seen
      slice_blocks_done <= decode_run && (&done_seen);
      if (slice_start) begin
        decode_run <= 1'b1;
      end
      if (error_layout || error_table || error_window || error_bound || record_breach) begin
        slice_abort <= 1'b1;
      end
      if (|(newly_done & block_crc_bad)) begin
        slice_status[crd_pkg::STATUS_CRC] <= 1'b1;
      end
      if (|(newly_done & block_dropped)) begin
        slice_status[crd_pkg::STATUS_SPACING] <= 1'b1;
      end
      if (error_bound || record_breach) begin
        slice_status[crd_pkg::STATUS_BOUND] <= 1'b1;
      end
      if (error_layout) begin
        slice_status[crd_pkg::STATUS_LAYOUT] <= 1'b1;
      end
      if (error_table) begin
        slice_status[crd_pkg::STATUS_TABLE] <= 1'b1;
      end
      if (error_window) begin
        slice_status[crd_pkg::STATUS_WINDOW] <= 1'b1;
      end
    end
  end

  // one crc event for every failed block, one a cycle
  logic [13:0] crc_lowest;
  assign crc_lowest = crc_pending & (~crc_pending + 14'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_pending <= 14'd0;
    end else begin
      crc_pending <= (crc_pending & ~crc_lowest) | (newly_done & block_crc_bad & ~{14{slice_done}});
    end
  end

  assign evt_crc = |crc_pending;
  assign evt_layout = error_layout;
  assign evt_table = error_table;
  assign evt_window = error_window;
  assign evt_bound = error_bound || (record_breach && !slice_abort);

endmodule

module crd_slice #(
  parameter int LANES = crd_pkg::SLICE_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         blk_valid,
  input  logic [127:0] blk_data,
  input  logic [3:0]   blk_series,
  input  logic         blk_sob,
  input  logic         blk_eob,
  input  logic         blk_crc_bad,
  output logic         blk_credit_valid,
  output logic [3:0]   blk_credit_series,

  output logic         ref_req_valid,
  output logic [23:0]  ref_req_word,
  input  logic         ref_req_credit,
  input  logic         ref_rsp_valid,
  input  logic [255:0] ref_rsp_data,
  input  logic         ref_rsp_bad,
  output logic         ref_low_valid,
  output logic [23:0]  ref_low_word,

  output logic         rec_valid,
  output logic [127:0] rec_data,
  output logic         rec_last,
  input  logic         rec_ready,

  input  logic         ctl_enable,
  input  logic [23:0]  ctl_window_base,

  output logic         evt_crc,
  output logic         evt_spacing,
  output logic         evt_bound,
  output logic         evt_layout,
  output logic         evt_table,
  output logic         evt_window,
  output logic         evt_record,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // control registers
  logic        enable;
  logic [23:0] window_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      window_base <= 24'd0;
    end else begin
      enable <= ctl_enable;
      window_base <= ctl_window_base;
    end
  end

  // block input
  logic             fifo_write_valid;
  logic [2:0]       fifo_write_lane;
  logic [6:0]       fifo_write_address;
  logic [63:0]      fifo_write_data;
  logic [3:0]       fifo_write_series;
  logic             fifo_write_last;
  logic             fifo_write_crc_bad;
  logic             mark_valid;
  logic [3:0]       mark_series;
  logic             mark_last;
  logic             mark_dropped;
  logic [13:0][7:0] stream_write_words;
  logic [13:0][7:0] stream_read_words;

  crd_block_input #(.LANES(LANES)) u_block_input (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .blk_valid          (blk_valid),
    .blk_data           (blk_data),
    .blk_series         (blk_series),
    .blk_eob            (blk_eob),
    .blk_crc_bad        (blk_crc_bad),
    .blk_credit_valid   (blk_credit_valid),
    .blk_credit_series  (blk_credit_series),
    .fifo_write_valid   (fifo_write_valid),
    .fifo_write_lane    (fifo_write_lane),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .fifo_write_series  (fifo_write_series),
    .fifo_write_last    (fifo_write_last),
    .fifo_write_crc_bad (fifo_write_crc_bad),
    .mark_valid         (mark_valid),
    .mark_series        (mark_series),
    .mark_last          (mark_last),
    .mark_dropped       (mark_dropped),
    .stream_write_words (stream_write_words),
    .stream_read_words  (stream_read_words),
    .evt_spacing        (evt_spacing)
  );

  // decoder core
  logic             slice_start;
  logic [31:0]      slice_number;
  logic [31:0]      slice_records;
  logic [31:0]      slice_ref_start;
  logic [31:0]      slice_ref_span;
  logic [39:0]      slice_subst;
  logic             slice_abort;
  logic [7:0]       slice_status;
  logic             slice_blocks_done;
  logic             slice_done;
  logic             slice_records_done;
  logic             record_breach;
  logic [13:0]      symbol_valid;
  logic [13:0][7:0] symbol_data;
  logic [13:0]      symbol_error;
  logic [13:0]      symbol_ready;
  logic [13:0]      rebuilder_ready;
  logic             quality_ready;
  logic             decoder_crc;
  logic             decoder_layout;
  logic             decoder_table;
  logic             decoder_window;
  logic             decoder_bound;

  crd_decoder #(.LANES(LANES)) u_decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fifo_write_valid   (fifo_write_valid),
    .fifo_write_lane    (fifo_write_lane),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .fifo_write_series  (fifo_write_series),
    .fifo_write_last    (fifo_write_last),
    .fifo_write_crc_bad (fifo_write_crc_bad),
    .mark_valid         (mark_valid),
    .mark_series        (mark_series),
    .mark_last          (mark_last),
    .mark_dropped       (mark_dropped),
    .stream_write_words (stream_write_words),
    .stream_read_words  (stream_read_words),
    .window_base        (window_base),
    .enable             (enable),
    .slice_start        (slice_start),
    .slice_number       (slice_number),
    .slice_records      (slice_records),
    .slice_ref_start    (slice_ref_start),
    .slice_ref_span     (slice_ref_span),
    .slice_subst        (slice_subst),
    .slice_abort        (slice_abort),
    .slice_status       (slice_status),
    .slice_blocks_done  (slice_blocks_done),
    .slice_done         (slice_done),
    .slice_records_done (slice_records_done),
    .record_breach      (record_breach),
    .symbol_valid       (symbol_valid),
    .symbol_data        (symbol_data),
    .symbol_error       (symbol_error),
    .symbol_ready       (symbol_ready),
    .evt_crc            (decoder_crc),
    .evt_layout         (decoder_layout),
    .evt_table          (decoder_table),
    .evt_window         (decoder_window),
    .evt_bound          (decoder_bound)
  );

  assign symbol_ready = rebuilder_ready | {quality_ready, 13'd0};

  // record rebuilder and packer
  logic         info_valid;
  logic [129:0] info_data;
  logic         info_ready;
  logic         read_built;
  logic         read_page_bad;
  logic         page_sent;
  logic [4:0]   read_entry;
  logic [31:0]  read_bases;
  logic         read_release;
  logic         packer_idle;

  crd_rebuilder u_rebuilder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .window_base       (window_base),
    .slice_start       (slice_start),
    .slice_number      (slice_number),
    .slice_records     (slice_records),
    .slice_ref_start   (slice_ref_start),
    .slice_ref_span    (slice_ref_span),
    .slice_subst       (slice_subst),
    .slice_abort       (slice_abort),
    .slice_status      (slice_status),
    .slice_blocks_done (slice_blocks_done),
    .slice_done        (slice_done),
    .slice_records_done (slice_records_done),
    .symbol_valid      (symbol_valid),
    .symbol_data       (symbol_data),
    .symbol_error      (symbol_error),
    .symbol_ready      (rebuilder_ready),
    .ref_req_valid     (ref_req_valid),
    .ref_req_word      (ref_req_word),
    .ref_req_credit    (ref_req_credit),
    .ref_rsp_valid     (ref_rsp_valid),
    .ref_rsp_data      (ref_rsp_data),
    .ref_rsp_bad       (ref_rsp_bad),
    .ref_low_valid     (ref_low_valid),
    .ref_low_word      (ref_low_word),
    .info_valid        (info_valid),
    .info_data         (info_data),
    .info_ready        (info_ready),
    .read_built        (read_built),
    .read_page_bad     (read_page_bad),
    .read_entry        (read_entry),
    .read_bases        (read_bases),
    .read_release      (read_release),
    .packer_breach     (record_breach),
    .packer_page_sent  (page_sent),
    .packer_idle       (packer_idle)
  );

  crd_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .info_valid    (info_valid),
    .info_data     (info_data),
    .info_ready    (info_ready),
    .read_built    (read_built),
    .read_page_bad (read_page_bad),
    .read_entry    (read_entry),
    .read_bases    (read_bases),
    .read_release  (read_release),
    .quality_valid (symbol_valid[crd_pkg::SERIES_QS]),
    .quality_data  (symbol_data[crd_pkg::SERIES_QS]),
    .quality_error (symbol_error[crd_pkg::SERIES_QS]),
    .quality_ready (quality_ready),
    .breach        (record_breach),
    .page_sent     (page_sent),
    .idle          (packer_idle),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_ready     (rec_ready),
    .evt_record    (evt_record)
  );

  // event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_crc <= 1'b0;
      evt_bound <= 1'b0;
      evt_layout <= 1'b0;
      evt_table <= 1'b0;
      evt_window <= 1'b0;
    end else begin
      evt_crc <= decoder_crc;
      evt_bound <= decoder_bound || record_breach;
      evt_layout <= decoder_layout;
      evt_table <= decoder_table;
      evt_window <= decoder_window;
    end
  end

endmodule

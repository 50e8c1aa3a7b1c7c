module crd_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic [5:0]   ing_stream,
  input  logic         ing_sob,
  input  logic         ing_eob,
  input  logic         ing_link_ack,
  output logic         ing_credit_valid,
  output logic [5:0]   ing_credit_stream,
  output logic         ing_link_up,

  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_last,
  output logic         egr_link_up,
  input  logic         egr_ready,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic       rst_n;
  logic       ring_sync_rst_n;
  logic [3:0] slice_rst_n;

  crd_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_mode       (scan_mode),
    .core_sync_rst_n (rst_n),
    .ring_sync_rst_n (ring_sync_rst_n),
    .slice_rst_n     (slice_rst_n)
  );

  // the scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ingress
  logic            credit_valid;
  logic [5:0]      credit_stream;
  logic            link_ack;
  logic [23:0]     window_base;
  logic [3:0]      ctl_enable;
  logic [3:0]        blk_valid;
  logic [3:0][127:0] blk_data;
  logic [3:0][3:0]   blk_series;
  logic [3:0]        blk_sob;
  logic [3:0]        blk_eob;
  logic [3:0]        blk_crc_bad;
  logic              ref_valid;
  logic [127:0]      ref_data;
  logic              ref_sob;
  logic              ref_eob;
  logic              ref_crc_bad;
  logic            header_valid;
  logic [1:0]      header_slice;
  logic [23:0]     header_word;
  logic            drop_event;
  logic            ref_crc_event;

  crd_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_stream        (ing_stream),
    .ing_sob           (ing_sob),
    .ing_eob           (ing_eob),
    .ing_link_ack      (ing_link_ack),
    .ing_credit_valid  (ing_credit_valid),
    .ing_credit_stream (ing_credit_stream),
    .ing_link_up       (ing_link_up),
    .credit_valid      (credit_valid),
    .credit_stream     (credit_stream),
    .link_ack          (link_ack),
    .window_base       (window_base),
    .blk_valid         (blk_valid),
    .blk_data          (blk_data),
    .blk_series        (blk_series),
    .blk_sob           (blk_sob),
    .blk_eob           (blk_eob),
    .blk_crc_bad       (blk_crc_bad),
    .ref_valid         (ref_valid),
    .ref_data          (ref_data),
    .ref_sob           (ref_sob),
    .ref_eob           (ref_eob),
    .ref_crc_bad       (ref_crc_bad),
    .header_valid      (header_valid),
    .header_slice      (header_slice),
    .header_word       (header_word),
    .drop_event        (drop_event),
    .ref_crc_event     (ref_crc_event)
  );

  // slice ports
  logic [3:0]        slice_credit_valid;
  logic [3:0][3:0]   slice_credit_series;
  logic [3:0]        ref_req_valid;
  logic [3:0][23:0]  ref_req_word;
  logic [3:0]        ref_req_credit;
  logic [3:0]        ref_rsp_valid;
  logic [3:0][255:0] ref_rsp_data;
  logic [3:0]        ref_rsp_bad;
  logic [3:0]        ref_low_valid;
  logic [3:0][23:0]  ref_low_word;
  logic [3:0]        rec_valid;
  logic [3:0][127:0] rec_data;
  logic [3:0]        rec_last;
  logic [3:0]        rec_ready;
  logic [3:0][6:0]   slice_events;
  logic              ref_credit;

  crd_credit_return u_credit_return (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .link_ack            (link_ack),
    .slice_credit_valid  (slice_credit_valid),
    .slice_credit_series (slice_credit_series),
    .ref_credit          (ref_credit),
    .credit_valid        (credit_valid),
    .credit_stream       (credit_stream)
  );

  // reference window
  logic [23:0]      window_low;
  logic [23:0]      window_high;
  logic [3:0]       top_request_valid;
  logic [3:0][23:0] top_request_word;

  crd_refwin u_refwin (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ref_valid         (ref_valid),
    .ref_data          (ref_data),
    .ref_sob           (ref_sob),
    .ref_eob           (ref_eob),
    .ref_crc_bad       (ref_crc_bad),
    .ref_credit        (ref_credit),
    .header_valid      (header_valid),
    .header_slice      (header_slice),
    .header_word       (header_word),
    .ctl_enable        (ctl_enable),
    .ref_req_valid     (ref_req_valid),
    .ref_req_word      (ref_req_word),
    .ref_req_credit    (ref_req_credit),
    .ref_rsp_valid     (ref_rsp_valid),
    .ref_rsp_data      (ref_rsp_data),
    .ref_rsp_bad       (ref_rsp_bad),
    .ref_low_valid     (ref_low_valid),
    .ref_low_word      (ref_low_word),
    .top_request_valid (top_request_valid),
    .top_request_word  (top_request_word),
    .window_low        (window_low),
    .window_high       (window_high)
  );

  logic [3:0][2:0] request_bank;
  logic [7:0][7:0] latency_least;
  logic [7:0][7:0] latency_greatest;
  logic [7:0]      latency_clear;

  for (genvar slice = 0; slice < 4; slice++) begin : g_request_bank
    assign request_bank[slice] = top_request_word[slice][2:0];
  end

  crd_latency_monitor u_latency_monitor (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (top_request_valid),
    .request_bank     (request_bank),
    .response_valid   (ref_rsp_valid),
    .clear            (latency_clear),
    .latency_least    (latency_least),
    .latency_greatest (latency_greatest)
  );

  // egress
  crd_egress u_egress (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .egr_valid   (egr_valid),
    .egr_data    (egr_data),
    .egr_last    (egr_last),
    .egr_link_up (egr_link_up),
    .egr_ready   (egr_ready)
  );

  // control ring
  logic config_changed;

  crd_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .ctl_enable       (ctl_enable),
    .window_base      (window_base),
    .config_changed   (config_changed),
    .window_low       (window_low),
    .window_high      (window_high),
    .ing_crc_event    (ref_crc_event),
    .ing_drop_event   (drop_event),
    .latency_least    (latency_least),
    .latency_greatest (latency_greatest),
    .latency_clear    (latency_clear),
    .slice_events     (slice_events)
  );

  // configuration, one copy at each slice port
  logic [3:0]       slice_enable;
  logic [3:0][23:0] slice_window_base;
  logic             config_clock;

  crd_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_changed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      slice_enable <= '0;
    end else begin
      slice_enable <= ctl_enable;
    end
    slice_window_base <= {4{window_base}};
  end

  // slices
  crd_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[0]),
    .blk_valid         (blk_valid[0]),
    .blk_data          (blk_data[0]),
    .blk_series        (blk_series[0]),
    .blk_sob           (blk_sob[0]),
    .blk_eob           (blk_eob[0]),
    .blk_crc_bad       (blk_crc_bad[0]),
    .blk_credit_valid  (slice_credit_valid[0]),
    .blk_credit_series (slice_credit_series[0]),
    .ref_req_valid     (ref_req_valid[0]),
    .ref_req_word      (ref_req_word[0]),
    .ref_req_credit    (ref_req_credit[0]),
    .ref_rsp_valid     (ref_rsp_valid[0]),
    .ref_rsp_data      (ref_rsp_data[0]),
    .ref_rsp_bad       (ref_rsp_bad[0]),
    .ref_low_valid     (ref_low_valid[0]),
    .ref_low_word      (ref_low_word[0]),
    .rec_valid         (rec_valid[0]),
    .rec_data          (rec_data[0]),
    .rec_last          (rec_last[0]),
    .rec_ready         (rec_ready[0]),
    .ctl_enable        (slice_enable[0]),
    .ctl_window_base   (slice_window_base[0]),
    .evt_crc           (slice_events[0][0]),
    .evt_spacing       (slice_events[0][1]),
    .evt_bound         (slice_events[0][2]),
    .evt_layout        (slice_events[0][3]),
    .evt_table         (slice_events[0][4]),
    .evt_window        (slice_events[0][5]),
    .evt_record        (slice_events[0][6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (16'h0),
    .scan_out          ()
  );

  crd_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[1]),
    .blk_valid         (blk_valid[1]),
    .blk_data          (blk_data[1]),
    .blk_series        (blk_series[1]),
    .blk_sob           (blk_sob[1]),
    .blk_eob           (blk_eob[1]),
    .blk_crc_bad       (blk_crc_bad[1]),
    .blk_credit_valid  (slice_credit_valid[1]),
    .blk_credit_series (slice_credit_series[1]),
    .ref_req_valid     (ref_req_valid[1]),
    .ref_req_word      (ref_req_word[1]),
    .ref_req_credit    (ref_req_credit[1]),
    .ref_rsp_valid     (ref_rsp_valid[1]),
    .ref_rsp_data      (ref_rsp_data[1]),
    .ref_rsp_bad       (ref_rsp_bad[1]),
    .ref_low_valid     (ref_low_valid[1]),
    .ref_low_word      (ref_low_word[1]),
    .rec_valid         (rec_valid[1]),
    .rec_data          (rec_data[1]),
    .rec_last          (rec_last[1]),
    .rec_ready         (rec_ready[1]),
    .ctl_enable        (slice_enable[1]),
    .ctl_window_base   (slice_window_base[1]),
    .evt_crc           (slice_events[1][0]),
    .evt_spacing       (slice_events[1][1]),
    .evt_bound         (slice_events[1][2]),
    .evt_layout        (slice_events[1][3]),
    .evt_table         (slice_events[1][4]),
    .evt_window        (slice_events[1][5]),
    .evt_record        (slice_events[1][6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (16'h0),
    .scan_out          ()
  );

  crd_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[2]),
    .blk_valid         (blk_valid[2]),
    .blk_data          (blk_data[2]),
    .blk_series        (blk_series[2]),
    .blk_sob           (blk_sob[2]),
    .blk_eob           (blk_eob[2]),
    .blk_crc_bad       (blk_crc_bad[2]),
    .blk_credit_valid  (slice_credit_valid[2]),
    .blk_credit_series (slice_credit_series[2]),
    .ref_req_valid     (ref_req_valid[2]),
    .ref_req_word      (ref_req_word[2]),
    .ref_req_credit    (ref_req_credit[2]),
    .ref_rsp_valid     (ref_rsp_valid[2]),
    .ref_rsp_data      (ref_rsp_data[2]),
    .ref_rsp_bad       (ref_rsp_bad[2]),
    .ref_low_valid     (ref_low_valid[2]),
    .ref_low_word      (ref_low_word[2]),
    .rec_valid         (rec_valid[2]),
    .rec_data          (rec_data[2]),
    .rec_last          (rec_last[2]),
    .rec_ready         (rec_ready[2]),
    .ctl_enable        (slice_enable[2]),
    .ctl_window_base   (slice_window_base[2]),
    .evt_crc           (slice_events[2][0]),
    .evt_spacing       (slice_events[2][1]),
    .evt_bound         (slice_events[2][2]),
    .evt_layout        (slice_events[2][3]),
    .evt_table         (slice_events[2][4]),
    .evt_window        (slice_events[2][5]),
    .evt_record        (slice_events[2][6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (16'h0),
    .scan_out          ()
  );

  crd_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n[3]),
    .blk_valid         (blk_valid[3]),
    .blk_data          (blk_data[3]),
    .blk_series        (blk_series[3]),
    .blk_sob           (blk_sob[3]),
    .blk_eob           (blk_eob[3]),
    .blk_crc_bad       (blk_crc_bad[3]),
    .blk_credit_valid  (slice_credit_valid[3]),
    .blk_credit_series (slice_credit_series[3]),
    .ref_req_valid     (ref_req_valid[3]),
    .ref_req_word      (ref_req_word[3]),
    .ref_req_credit    (ref_req_credit[3]),
    .ref_rsp_valid     (ref_rsp_valid[3]),
    .ref_rsp_data      (ref_rsp_data[3]),
    .ref_rsp_bad       (ref_rsp_bad[3]),
    .ref_low_valid     (ref_low_valid[3]),
    .ref_low_word      (ref_low_word[3]),
    .rec_valid         (rec_valid[3]),
    .rec_data          (rec_data[3]),
    .rec_last          (rec_last[3]),
    .rec_ready         (rec_ready[3]),
    .ctl_enable        (slice_enable[3]),
    .ctl_window_base   (slice_window_base[3]),
    .evt_crc           (slice_events[3][0]),
    .evt_spacing       (slice_events[3][1]),
    .evt_bound         (slice_events[3][2]),
    .evt_layout        (slice_events[3][3]),
    .evt_table         (slice_events[3][4]),
    .evt_window        (slice_events[3][5]),
    .evt_record        (slice_events[3][6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (16'h0),
    .scan_out          ()
  );

endmodule

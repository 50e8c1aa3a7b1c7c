module crd_slice_scan_flush;

  localparam real PERIOD_NS = 10.0;

  // shift clock
  logic core_clk;

  initial begin
    core_clk = 1'b0;
    #(PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // dut
  logic         core_rst_n;
  logic         blk_valid;
  logic [127:0] blk_data;
  logic [3:0]   blk_series;
  logic         blk_sob;
  logic         blk_eob;
  logic         blk_crc_bad;
  logic         ref_req_credit;
  logic         ref_rsp_valid;
  logic [255:0] ref_rsp_data;
  logic         ref_rsp_bad;
  logic         rec_ready;
  logic         ctl_enable;
  logic [23:0]  ctl_window_base;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  crd_slice u_dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .blk_valid         (blk_valid),
    .blk_data          (blk_data),
    .blk_series        (blk_series),
    .blk_sob           (blk_sob),
    .blk_eob           (blk_eob),
    .blk_crc_bad       (blk_crc_bad),
    .blk_credit_valid  (),
    .blk_credit_series (),
    .ref_req_valid     (),
    .ref_req_word      (),
    .ref_req_credit    (ref_req_credit),
    .ref_rsp_valid     (ref_rsp_valid),
    .ref_rsp_data      (ref_rsp_data),
    .ref_rsp_bad       (ref_rsp_bad),
    .ref_low_valid     (),
    .ref_low_word      (),
    .rec_valid         (),
    .rec_data          (),
    .rec_last          (),
    .rec_ready         (rec_ready),
    .ctl_enable        (ctl_enable),
    .ctl_window_base   (ctl_window_base),
    .evt_crc           (),
    .evt_spacing       (),
    .evt_bound         (),
    .evt_layout        (),
    .evt_table         (),
    .evt_window        (),
    .evt_record        (),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // shift mode from the start, reset released
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    core_rst_n = 1'b1;
    blk_valid = 1'b0;
    blk_data = '0;
    blk_series = '0;
    blk_sob = 1'b0;
    blk_eob = 1'b0;
    blk_crc_bad = 1'b0;
    ref_req_credit = 1'b0;
    ref_rsp_valid = 1'b0;
    ref_rsp_data = '0;
    ref_rsp_bad = 1'b0;
    rec_ready = 1'b1;
    ctl_enable = 1'b0;
    ctl_window_base = '0;
  end

  crd_scan_flush #(.LEVEL("crd_slice")) u_flush (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

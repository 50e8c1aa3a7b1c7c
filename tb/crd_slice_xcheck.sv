module crd_slice_xcheck;

  localparam real PERIOD_NS = 0.909;
  localparam real DRIVE_NS = 0.05;
  localparam int CHECK_CYCLES = 1000;
  localparam int MAX_MESSAGES = 20;

  // bad inputs for the run record: a short reset, or one register forced to X
  int reset_cycles;
  int force_cycle;

  initial begin
    reset_cycles = 64;
    force_cycle = -1;
    void'($value$plusargs("core_reset_cycles=%d", reset_cycles));
    void'($value$plusargs("force_x_cycle=%d", force_cycle));
  end

  // clock
  logic core_clk;

  initial begin
    real high_ns;
    high_ns = $floor(PERIOD_NS * 500.0) / 1000.0;
    core_clk = 1'b0;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(PERIOD_NS - high_ns);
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
  logic         blk_credit_valid;
  logic [3:0]   blk_credit_series;
  logic         ref_req_valid;
  logic [23:0]  ref_req_word;
  logic         ref_req_credit;
  logic         ref_rsp_valid;
  logic [255:0] ref_rsp_data;
  logic         ref_rsp_bad;
  logic         ref_low_valid;
  logic [23:0]  ref_low_word;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_last;
  logic         rec_ready;
  logic         ctl_enable;
  logic [23:0]  ctl_window_base;
  logic         evt_crc;
  logic         evt_spacing;
  logic         evt_bound;
  logic         evt_layout;
  logic         evt_table;
  logic         evt_window;
  logic         evt_record;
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
    .blk_credit_valid  (blk_credit_valid),
    .blk_credit_series (blk_credit_series),
    .ref_req_valid     (ref_req_valid),
    .ref_req_word      (ref_req_word),
    .ref_req_credit    (ref_req_credit),
    .ref_rsp_valid     (ref_rsp_valid),
    .ref_rsp_data      (ref_rsp_data),
    .ref_rsp_bad       (ref_rsp_bad),
    .ref_low_valid     (ref_low_valid),
    .ref_low_word      (ref_low_word),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_last          (rec_last),
    .rec_ready         (rec_ready),
    .ctl_enable        (ctl_enable),
    .ctl_window_base   (ctl_window_base),
    .evt_crc           (evt_crc),
    .evt_spacing       (evt_spacing),
    .evt_bound         (evt_bound),
    .evt_layout        (evt_layout),
    .evt_table         (evt_table),
    .evt_window        (evt_window),
    .evt_record        (evt_record),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // idle inputs, the slice enabled at window base 0
  initial begin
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
    ctl_enable = 1'b1;
    ctl_window_base = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // reset from the first edge, then the checked cycles
  int cycle;
  int released_at;
  logic checking;
  int failures;
  int messages;

  initial begin
    cycle = 0;
    released_at = -1;
    checking = 1'b0;
    failures = 0;
    messages = 0;
    core_rst_n = 1'b0;
    repeat (reset_cycles) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    released_at = cycle;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #(DRIVE_NS);
    checking = 1'b0;
    if (failures == 0) begin
      $display("xcheck crd_slice: PASS, %0d cycles after a reset of %0d cycles, no control output unknown or active",
               CHECK_CYCLES, reset_cycles);
    end else begin
      $display("xcheck crd_slice: FAIL, %0d unknown or unexpected samples in %0d cycles after a reset of %0d cycles",
               failures, CHECK_CYCLES, reset_cycles);
      $fatal(1, "xcheck crd_slice: control outputs unknown or active after reset");
    end
    $finish;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // a simulator that starts registers at 0 would pass without checking anything
  initial begin
    #0.5;
    if (!$isunknown(rec_valid) || !$isunknown(blk_credit_valid)) begin
      $fatal(1, "xcheck crd_slice: FAIL, registers did not start unknown (rec_valid %b, blk_credit_valid %b)",
             rec_valid, blk_credit_valid);
    end
  end

  task automatic check_known(input string name, input logic unknown, input string value);
    if (unknown) begin
      failures++;
      if (messages < MAX_MESSAGES) begin
        messages++;
        $error("xcheck crd_slice: %s is %s at cycle %0d after reset release (%.3f ns)",
               name, value, cycle - released_at + 1, $realtime);
      end
    end
  endtask

  task automatic check_idle(input string name, input logic active);
    if (active) begin
      failures++;
      if (messages < MAX_MESSAGES) begin
        messages++;
        $error("xcheck crd_slice: %s is 1 at cycle %0d after reset release with idle inputs (%.3f ns)",
               name, cycle - released_at + 1, $realtime);
      end
    end
  endtask

  // outputs as seen at each edge; the buses only with their valid
  always @(posedge core_clk) begin
    if (checking) begin
      check_known("blk_credit_valid", $isunknown(blk_credit_valid), $sformatf("%b", blk_credit_valid));
      check_known("ref_req_valid", $isunknown(ref_req_valid), $sformatf("%b", ref_req_valid));
      check_known("ref_low_valid", $isunknown(ref_low_valid), $sformatf("%b", ref_low_valid));
      check_known("rec_valid", $isunknown(rec_valid), $sformatf("%b", rec_valid));
      check_known("rec_last", $isunknown(rec_last), $sformatf("%b", rec_last));
      check_known("evt_crc", $isunknown(evt_crc), $sformatf("%b", evt_crc));
      check_known("evt_spacing", $isunknown(evt_spacing), $sformatf("%b", evt_spacing));
      check_known("evt_bound", $isunknown(evt_bound), $sformatf("%b", evt_bound));
      check_known("evt_layout", $isunknown(evt_layout), $sformatf("%b", evt_layout));
      check_known("evt_table", $isunknown(evt_table), $sformatf("%b", evt_table));
      check_known("evt_window", $isunknown(evt_window), $sformatf("%b", evt_window));
      check_known("evt_record", $isunknown(evt_record), $sformatf("%b", evt_record));
      check_known("blk_credit_series", blk_credit_valid === 1'b1 && $isunknown(blk_credit_series),
                  $sformatf("%h", blk_credit_series));
      check_known("ref_req_word", ref_req_valid === 1'b1 && $isunknown(ref_req_word), $sformatf("%h", ref_req_word));
      check_known("ref_low_word", ref_low_valid === 1'b1 && $isunknown(ref_low_word), $sformatf("%h", ref_low_word));
      check_known("rec_data", rec_valid === 1'b1 && $isunknown(rec_data), $sformatf("%h", rec_data));
    end
  end

  // an idle slice keeps every valid and event at 0; a register that never left X can drive a known
  // value where an if or case takes its default arm, and only this catches it
  always @(posedge core_clk) begin
    if (checking) begin
      check_idle("blk_credit_valid", blk_credit_valid === 1'b1);
      check_idle("ref_req_valid", ref_req_valid === 1'b1);
      check_idle("ref_low_valid", ref_low_valid === 1'b1);
      check_idle("rec_valid", rec_valid === 1'b1);
      check_idle("evt_crc", evt_crc === 1'b1);
      check_idle("evt_spacing", evt_spacing === 1'b1);
      check_idle("evt_bound", evt_bound === 1'b1);
      check_idle("evt_layout", evt_layout === 1'b1);
      check_idle("evt_table", evt_table === 1'b1);
      check_idle("evt_window", evt_window === 1'b1);
      check_idle("evt_record", evt_record === 1'b1);
    end
  end

  // forced X on the credit register, for one cycle
  initial begin
    wait (checking);
    if (force_cycle >= 0) begin
      repeat (force_cycle) @(posedge core_clk);
      #(DRIVE_NS);
      force u_dut.u_block_input.blk_credit_valid = 1'bx;
      @(posedge core_clk);
      #(DRIVE_NS);
      release u_dut.u_block_input.blk_credit_valid;
    end
  end

endmodule

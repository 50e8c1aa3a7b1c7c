module crd_slice_tb;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int MAX_WORDS = 1 << 14;
  localparam int MAX_PAGES = MAX_WORDS / 256;
  localparam int SERIES = 14;
  localparam int MAX_ERRORS = 20;
  localparam int READ_INTERVAL_LIMIT = 160;

  // clock and reset
  real period_ns;
  real high_ns;
  real low_ns;
  logic core_clk;
  logic core_rst_n;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    core_clk = 1'b0;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // inputs change a little after the edge, so that no simulator can let the dut see them at that edge
  localparam real DRIVE_NS = 0.05;

  // dut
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

  logic dut_blk_credit_valid;
  logic [3:0] dut_blk_credit_series;
  logic dut_ref_req_valid;
  logic [23:0] dut_ref_req_word;
  logic dut_ref_low_valid;
  logic [23:0] dut_ref_low_word;
  logic dut_rec_valid;
  logic [127:0] dut_rec_data;
  logic dut_rec_last;
  logic dut_evt_crc;
  logic dut_evt_spacing;
  logic dut_evt_bound;
  logic dut_evt_layout;
  logic dut_evt_table;
  logic dut_evt_window;
  logic dut_evt_record;
  logic [15:0] dut_scan_out;

  // outputs are taken in the middle of the cycle, away from the edge that changes them
  always @(negedge core_clk) begin
    blk_credit_valid = dut_blk_credit_valid;
    blk_credit_series = dut_blk_credit_series;
    ref_req_valid = dut_ref_req_valid;
    ref_req_word = dut_ref_req_word;
    ref_low_valid = dut_ref_low_valid;
    ref_low_word = dut_ref_low_word;
    rec_valid = dut_rec_valid;
    rec_data = dut_rec_data;
    rec_last = dut_rec_last;
    evt_crc = dut_evt_crc;
    evt_spacing = dut_evt_spacing;
    evt_bound = dut_evt_bound;
    evt_layout = dut_evt_layout;
    evt_table = dut_evt_table;
    evt_window = dut_evt_window;
    evt_record = dut_evt_record;
    scan_out = dut_scan_out;
  end

  crd_slice dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .blk_valid         (blk_valid),
    .blk_data          (blk_data),
    .blk_series        (blk_series),
    .blk_sob           (blk_sob),
    .blk_eob           (blk_eob),
    .blk_crc_bad       (blk_crc_bad),
    .blk_credit_valid  (dut_blk_credit_valid),
    .blk_credit_series (dut_blk_credit_series),
    .ref_req_valid     (dut_ref_req_valid),
    .ref_req_word      (dut_ref_req_word),
    .ref_req_credit    (ref_req_credit),
    .ref_rsp_valid     (ref_rsp_valid),
    .ref_rsp_data      (ref_rsp_data),
    .ref_rsp_bad       (ref_rsp_bad),
    .ref_low_valid     (dut_ref_low_valid),
    .ref_low_word      (dut_ref_low_word),
    .rec_valid         (dut_rec_valid),
    .rec_data          (dut_rec_data),
    .rec_last          (dut_rec_last),
    .rec_ready         (rec_ready),
    .ctl_enable        (ctl_enable),
    .ctl_window_base   (ctl_window_base),
    .evt_crc           (dut_evt_crc),
    .evt_spacing       (dut_evt_spacing),
    .evt_bound         (dut_evt_bound),
    .evt_layout        (dut_evt_layout),
    .evt_table         (dut_evt_table),
    .evt_window        (dut_evt_window),
    .evt_record        (dut_evt_record),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (dut_scan_out)
  );

  // case files
  logic [31:0]  params [0:15];
  logic [159:0] beats [0:MAX_BEATS-1];
  logic [159:0] records [0:MAX_RECORDS-1];
  logic [255:0] reference [0:MAX_WORDS-1];
  logic [31:0]  bad_pages [0:MAX_PAGES-1];

  string test_name;
  string case_name;
  string case_dir;
  int beat_count;
  int record_count;
  int word_count;

  // run options
  string send_mode;
  string ready_mode;
  int ref_delay;
  int ref_jitter;
  bit ref_hold;
  int reset_at_record;
  int reset_cycles;
  int init_reset_cycles;
  bit junk_in_reset;
  bit print_figure;
  bit trace;
  longint max_cycles;
  longint stall_cycles;

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // errors
  int error_count;
  longint cycle;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  bit finished;

  task automatic abort(input string message);
    $display("ERROR: %s", message);
    error_count++;
    finish_run();
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // lane fifo regions
  int lanes;
  int initial_credits [SERIES];

  function automatic int lane_of(input int series);
    if (series == 13) begin
      return 0;
    end
    return 1 + series % (lanes - 1);
  endfunction

  task automatic compute_credits();
    for (int series = 0; series < SERIES; series++) begin
      int sharing;
      int rounded;
      sharing = 0;
      for (int other = 0; other < SERIES; other++) begin
        if (lane_of(other) == lane_of(series)) begin
          sharing++;
        end
      end
      rounded = 1;
      while (rounded < sharing) begin
        rounded = rounded * 2;
      end
      initial_credits[series] = (128 / rounded) / 2;
    end
  endtask

  // beat fields
  function automatic int beat_series(input int index);
    return int'(beats[index][159:152]);
  endfunction

  function automatic logic [7:0] beat_flags(input int index);
    return beats[index][151:144];
  endfunction

  // block input state
  int series_first [SERIES];
  int series_size [SERIES];
  int series_cursor [SERIES];
  int series_next [SERIES];
  int next_in_series [MAX_BEATS];
  int credits [SERIES];
  longint last_beat_cycle;
  int pending_drop;
  int file_next;
  int round_robin;
  int beats_sent;
  bit burst_on;
  int burst_left;

  // reference port state
  int ref_words [$];
  longint ref_due [$];
  longint credit_due [$];
  longint last_due;
  int ref_credits;
  bit ref_credit_driven;
  longint ref_requests;
  int low_word_prev;
  bit low_valid_prev;
  int span_end_word [$];
  int slices_opened;
  bit span_passed;

  // record port state
  int rec_next;
  bit rec_at_header;
  int rec_beats_left;
  int rec_kind;
  int records_since_trailer;
  bit rec_hold_check;
  logic [128:0] rec_hold_value;
  int ready_left;
  bit ready_level;
  longint last_progress;
  bit record_open;
  int held_records;

  // event counts
  int count_crc;
  int count_spacing;
  int count_bound;
  int count_layout;
  int count_table;
  int count_window;
  int count_record;

  // expectations from the case
  int expect_crc;
  int expect_spacing;
  int expect_bound;
  int expect_layout;
  int expect_table;
  int expect_window;
  int expect_read_records;

  // read record timing
  longint header_cycle [$];
  int header_container [$];
  int container_index;

  // reset schedule
  longint reset_start;
  longint reset_end;
  bit reset_done;
  bit rst_prev;
  bit rst_now;
  bit rst_next;
  int restarts;

  task automatic load_case();
    string required_files [3] = '{"params.hex", "beats.hex", "records.hex"};
    int handle;
    logic [7:0] flags;
    bit header_next;
    int kind;

    case_dir = {"tests/cases/", case_name, "/"};
    foreach (required_files[index]) begin
      handle = $fopen({case_dir, required_files[index]}, "r");
      if (handle == 0) begin
        abort($sformatf("case %s has no %s", case_name, required_files[index]));
        return;
      end
      $fclose(handle);
    end
    foreach (params[index]) begin
      params[index] = 32'hffff_ffff;
    end
    $readmemh({case_dir, "params.hex"}, params);
    beat_count = int'(params[2]);
    record_count = int'(params[3]);
    word_count = int'(params[4]);
    if (params[6] === 32'hffff_ffff || params[6][0] !== 1'b1) begin
      abort($sformatf("case %s is not a slice case (flags %h)", case_name, params[6]));
      return;
    end
    if (beat_count <= 0 || beat_count >= MAX_BEATS || record_count <= 0
        || record_count >= MAX_RECORDS || word_count < 0 || word_count > MAX_WORDS) begin
      abort($sformatf("case %s sizes out of range: %0d beats, %0d records, %0d words",
               case_name, beat_count, record_count, word_count));
      return;
    end

    for (int index = 0; index <= beat_count; index++) begin
      beats[index] = 'x;
    end
    for (int index = 0; index <= record_count; index++) begin
      records[index] = 'x;
    end
    $readmemh({case_dir, "beats.hex"}, beats);
    $readmemh({case_dir, "records.hex"}, records);
    if (word_count > 0) begin
      $readmemh({case_dir, "reference.hex"}, reference);
    end
    foreach (bad_pages[index]) begin
      bad_pages[index] = 0;
    end
    handle = $fopen({case_dir, "bad_pages.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({case_dir, "bad_pages.hex"}, bad_pages);
    end

    // file integrity
    if (beats[beat_count][151] !== 1'b1 || records[record_count][151] !== 1'b1) begin
      abort($sformatf("case %s end markers missing (beats line %0d, records line %0d)",
               case_name, beat_count, record_count));
      return;
    end
    for (int index = 0; index < beat_count; index++) begin
      if ($isunknown(beats[index]) || beats[index][151] || beat_series(index) >= SERIES) begin
        abort($sformatf("case %s beats line %0d unusable: %h", case_name, index, beats[index]));
      return;
      end
    end

    // expectations
    expect_crc = 0;
    expect_spacing = 0;
    for (int index = 0; index < beat_count; index++) begin
      flags = beat_flags(index);
      if (flags[1] && flags[2]) begin
        expect_crc++;
      end
      if (flags[3]) begin
        expect_spacing++;
      end
    end
    expect_bound = 0;
    expect_layout = 0;
    expect_table = 0;
    expect_window = 0;
    expect_read_records = 0;
    header_next = 1'b1;
    for (int index = 0; index < record_count; index++) begin
      if ($isunknown(records[index]) || records[index][151] || records[index][159:152] != 0) begin
        abort($sformatf("case %s records line %0d unusable: %h", case_name, index, records[index]));
      return;
      end
      if (header_next) begin
        kind = int'(records[index][127:120]);
        if (kind == 1) begin
          expect_read_records++;
        end
        if (kind == 3) begin
          expect_bound += int'(records[index][114]);
          expect_layout += int'(records[index][115]);
          expect_table += int'(records[index][116]);
          expect_window += int'(records[index][117]);
        end
      end
      header_next = records[index][144];
    end
    if (expect_read_records != int'(params[5])) begin
      abort($sformatf("case %s records.hex holds %0d read records, params give %0d",
               case_name, expect_read_records, params[5]));
      return;
    end
    begin
      int last_of_series [SERIES];
      for (int series = 0; series < SERIES; series++) begin
        series_first[series] = -1;
        series_size[series] = 0;
        last_of_series[series] = -1;
      end
      for (int index = 0; index < beat_count; index++) begin
        int series;
        series = beat_series(index);
        if (last_of_series[series] < 0) begin
          series_first[series] = index;
        end else begin
          next_in_series[last_of_series[series]] = index;
        end
        next_in_series[index] = -1;
        last_of_series[series] = index;
        series_size[series]++;
      end
    end

    // word of each span end, as the first header beat gives it
    span_end_word.delete();
    for (int index = 0; index < beat_count; index++) begin
      if (beat_series(index) == 0 && beat_flags(index)[0]) begin
        longint end_word;
        if (beat_flags(index)[3]) begin
          abort($sformatf("case %s drops the first beat of a header, so its span is unknown", case_name));
          return;
        end
        end_word = (longint'(beats[index][95:64]) + longint'(beats[index][127:96])) / 64 - longint'(params[0][23:0]);
        span_end_word.push_back(end_word < 0 ? 0 : int'(end_word));
      end
    end

    $display("case %s: %0d beats, %0d record beats, %0d reference words, %0d read records",
             case_name, beat_count, record_count, word_count, expect_read_records);
  endtask

  task automatic read_options();
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = "";
    if (!$value$plusargs("case=%s", case_name)) begin
      abort($sformatf("no +case given"));
      return;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed) * 64'h0000_0001_0000_01b3;
    void'(random_next());
    send_mode = "fast";
    void'($value$plusargs("send=%s", send_mode));
    ready_mode = "always";
    void'($value$plusargs("ready=%s", ready_mode));
    ref_delay = 0;
    void'($value$plusargs("ref_delay=%d", ref_delay));
    ref_jitter = 0;
    void'($value$plusargs("ref_jitter=%d", ref_jitter));
    ref_hold = $test$plusargs("ref_hold");
    reset_at_record = -1;
    void'($value$plusargs("reset_at_record=%d", reset_at_record));
    reset_cycles = 64;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    init_reset_cycles = 64;
    void'($value$plusargs("init_reset_cycles=%d", init_reset_cycles));
    junk_in_reset = 1'b1;
    if ($test$plusargs("no_junk")) begin
      junk_in_reset = 1'b0;
    end
    print_figure = $test$plusargs("figure") || test_name == "workload";
    trace = $test$plusargs("trace");
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    stall_cycles = 20000;
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
  endtask

  // state cleared whenever the slice is reset
  task automatic restart_case();
    for (int series = 0; series < SERIES; series++) begin
      series_next[series] = 0;
      series_cursor[series] = series_first[series];
      credits[series] = initial_credits[series];
    end
    last_beat_cycle = -10;
    pending_drop = -1;
    file_next = 0;
    round_robin = 0;
    beats_sent = 0;
    ref_words.delete();
    ref_due.delete();
    credit_due.delete();
    last_due = 0;
    ref_credits = 4;
    ref_credit_driven = 1'b0;
    low_valid_prev = 1'b0;
    slices_opened = 0;
    rec_next = 0;
    rec_at_header = 1'b1;
    rec_beats_left = 0;
    records_since_trailer = 0;
    rec_hold_check = 1'b0;
    record_open = 1'b0;
    count_crc = 0;
    count_spacing = 0;
    count_bound = 0;
    count_layout = 0;
    count_table = 0;
    count_window = 0;
    count_record = 0;
    header_cycle.delete();
    header_container.delete();
    container_index = 0;
  endtask

  task automatic idle_inputs();
    blk_valid <= 1'b0;
    blk_data <= '0;
    blk_series <= '0;
    blk_sob <= 1'b0;
    blk_eob <= 1'b0;
    blk_crc_bad <= 1'b0;
    ref_req_credit <= 1'b0;
    ref_rsp_valid <= 1'b0;
    ref_rsp_data <= '0;
    ref_rsp_bad <= 1'b0;
  endtask

  // inputs that a slice in reset must ignore
  task automatic junk_inputs();
    logic [127:0] junk;
    junk = {random_next(), random_next(), random_next(), random_next()};
    blk_valid <= cycle[0];
    blk_data <= junk;
    blk_series <= 4'(random_below(SERIES));
    blk_sob <= junk[0];
    blk_eob <= junk[1];
    blk_crc_bad <= junk[2];
    ref_req_credit <= 1'b1;
    ref_rsp_valid <= 1'b1;
    ref_rsp_data <= {junk, ~junk};
    ref_rsp_bad <= junk[3];
    rec_ready <= junk[4];
  endtask

  // sampled outputs
  task automatic check_reset_outputs();
    if (rec_valid !== 1'b0 || blk_credit_valid !== 1'b0 || ref_req_valid !== 1'b0
        || ref_low_valid !== 1'b0 || evt_crc !== 1'b0 || evt_spacing !== 1'b0
        || evt_bound !== 1'b0 || evt_layout !== 1'b0 || evt_table !== 1'b0
        || evt_window !== 1'b0 || evt_record !== 1'b0) begin
      fail($sformatf("outputs active in reset: rec_valid %b credit %b ref_req %b low_valid %b events %b",
                     rec_valid, blk_credit_valid, ref_req_valid, ref_low_valid,
                     {evt_crc, evt_spacing, evt_bound, evt_layout, evt_table, evt_window, evt_record}));
    end
  endtask

  task automatic check_known_outputs();
    if ($isunknown({rec_valid, blk_credit_valid, ref_req_valid, ref_low_valid, evt_crc, evt_spacing,
                    evt_bound, evt_layout, evt_table, evt_window, evt_record})) begin
      fail("control output unknown after reset");
    end
  endtask

  task automatic sample_credits();
    int series;
    assert (!blk_credit_valid || !$isunknown(blk_credit_series))
    else fail("credit series unknown");
    if (blk_credit_valid) begin
      series = int'(blk_credit_series);
      if (series >= SERIES) begin
        fail($sformatf("credit for series %0d", series));
      end else if (credits[series] >= initial_credits[series]) begin
        fail($sformatf("credit for series %0d beyond the %0d given", series, initial_credits[series]));
      end else begin
        credits[series]++;
      end
      last_progress = cycle;
    end
  endtask

  task automatic sample_reference();
    int word;
    longint due;
    if (ref_req_valid) begin
      word = int'(ref_req_word);
      ref_requests++;
      assert (ref_credits > 0)
      else fail($sformatf("reference request for word %0d without a request credit", word));
      ref_credits--;
      if ($isunknown(ref_req_word) || word >= word_count) begin
        fail($sformatf("reference request for word %h outside the %0d words of the case", ref_req_word, word_count));
        word = 0;
      end
      if (ref_low_valid && word < int'(ref_low_word)) begin
        fail($sformatf("reference request for word %0d below ref_low_word %0d", word, ref_low_word));
      end
      due = cycle + 5 + ref_delay;
      if (ref_jitter > 0) begin
        due = due + random_below(ref_jitter + 1);
      end
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      ref_words.push_back(word);
      ref_due.push_back(due);
      credit_due.push_back(due - 4);
    end

    // a credit reaches the slice one edge after it is driven
    if (ref_credit_driven) begin
      ref_credits++;
      assert (ref_credits <= 4)
      else fail("bench returned more than four request credits");
    end

    // low word
    if (ref_low_valid && low_valid_prev) begin
      assert (int'(ref_low_word) >= low_word_prev)
      else fail($sformatf("ref_low_word fell from %0d to %0d while valid", low_word_prev, ref_low_word));
    end
    if (ref_low_valid && !low_valid_prev) begin
      slices_opened++;
      span_passed = 1'b0;
    end

    // no word past the span end can still be requested
    if (ref_low_valid && !span_passed && slices_opened >= 1 && slices_opened <= span_end_word.size()) begin
      if (int'(ref_low_word) > span_end_word[slices_opened - 1]) begin
        span_passed = 1'b1;
        fail($sformatf("ref_low_word %0d passes word %0d, the span end of container slice %0d",
                       ref_low_word, span_end_word[slices_opened - 1], slices_opened - 1));
      end
    end
    low_valid_prev = ref_low_valid;
    low_word_prev = int'(ref_low_word);
  endtask

  task automatic sample_events();
    count_crc += int'(evt_crc);
    count_spacing += int'(evt_spacing);
    count_bound += int'(evt_bound);
    count_layout += int'(evt_layout);
    count_table += int'(evt_table);
    count_window += int'(evt_window);
    count_record += int'(evt_record);
    if (trace && evt_record) begin
      $display("cycle %0d: evt_record", cycle);
    end
  endtask

  task automatic sample_records();
    logic [127:0] expected;
    bit expected_last;
    int kind;
    int length;

    if (trace) begin
      $display("cycle %0d: rec_valid %b rec_ready %b last %b evt %b", cycle, rec_valid, rec_ready, rec_last, evt_record);
    end

    // held beat must not change
    if (rec_hold_check) begin
      assert (rec_valid === 1'b1 && {rec_last, rec_data} === rec_hold_value)
      else fail($sformatf("rec beat changed or withdrawn before it was taken: held %h, now valid %b %h",
                          rec_hold_value, rec_valid, {rec_last, rec_data}));
    end
    rec_hold_check = rec_valid && !rec_ready;
    rec_hold_value = {rec_last, rec_data};

    // a read record that has been offered must finish with the reference held back
    if (rec_valid && rec_at_header && !record_open && rec_data[127:120] == 8'd1) begin
      record_open = 1'b1;
      held_records++;
    end

    if (!(rec_valid && rec_ready)) begin
      return;
    end
    last_progress = cycle;
    if (rec_next >= record_count) begin
      fail($sformatf("record beat beyond the %0d expected: %h last %b", record_count, rec_data, rec_last));
      return;
    end
    expected = records[rec_next][127:0];
    expected_last = records[rec_next][144];
    if (rec_data !== expected || rec_last !== expected_last) begin
      fail($sformatf("record line %0d: expected %h last %b, got %h last %b",
                     rec_next, expected, expected_last, rec_data, rec_last));
    end

    if (trace) begin
      $display("cycle %0d: record line %0d taken, kind %0d, last %b", cycle, rec_next, rec_at_header ? int'(rec_data[127:120]) : 0, rec_last);
    end

    // record structure
    if (rec_at_header) begin
      kind = int'(rec_data[127:120]);
      length = int'(rec_data[111:96]);
      rec_kind = kind;
      if (kind == 1) begin
        rec_beats_left = (length + 7) / 8;
        header_cycle.push_back(cycle);
        header_container.push_back(container_index);
        if (length < 1 || length > 256) begin
          fail($sformatf("read record line %0d with read length %0d", rec_next, length));
        end
      end else begin
        rec_beats_left = 0;
      end
      if (kind == 1 || kind == 2) begin
        if (int'(rec_data[31:0]) != records_since_trailer) begin
          fail($sformatf("record line %0d has index %0d, %0d records since the last trailer",
                         rec_next, rec_data[31:0], records_since_trailer));
        end
        records_since_trailer++;
      end else if (kind == 3) begin
        if (int'(rec_data[31:0]) != records_since_trailer) begin
          fail($sformatf("trailer line %0d counts %0d records, %0d were sent",
                         rec_next, rec_data[31:0], records_since_trailer));
        end
        records_since_trailer = 0;
        container_index++;
      end else begin
        fail($sformatf("record line %0d has kind %0d", rec_next, kind));
      end
    end else begin
      rec_beats_left--;
    end
    if (rec_last !== (rec_beats_left == 0)) begin
      fail($sformatf("record line %0d: rec_last %b, %0d beats of the record remain", rec_next, rec_last, rec_beats_left));
    end
    rec_at_header = rec_last;
    if (rec_last) begin
      record_open = 1'b0;
    end
    rec_next++;
  endtask

  // beat choice
  function automatic bit head_ready(input int series, input bit want_drop);
    int index;
    if (series_cursor[series] < 0 || credits[series] == 0) begin
      return 1'b0;
    end
    index = series_cursor[series];
    return beat_flags(index)[3] == want_drop;
  endfunction

  task automatic send_beat(input int series);
    int index;
    index = series_cursor[series];
    if (index == file_next) begin
      file_next++;
    end
    series_cursor[series] = next_in_series[index];
    series_next[series]++;
    credits[series]--;
    beats_sent++;
    blk_valid <= 1'b1;
    blk_data <= beats[index][127:0];
    blk_series <= 4'(series);
    blk_sob <= beats[index][144];
    blk_eob <= beats[index][145];
    blk_crc_bad <= beats[index][146];
    last_beat_cycle = cycle;
    last_progress = cycle;
  endtask

  function automatic bit send_allowed();
    if (send_mode == "random") begin
      return random_below(4) != 0;
    end
    if (send_mode == "bursts") begin
      return burst_on;
    end
    return 1'b1;
  endfunction

  task automatic drive_blocks();
    int chosen;
    int drop_series;
    blk_valid <= 1'b0;
    blk_sob <= 1'b0;
    blk_eob <= 1'b0;
    blk_crc_bad <= 1'b0;

    if (burst_left == 0) begin
      burst_on = !burst_on;
      burst_left = burst_on ? 8 + random_below(40) : 1 + random_below(60);
    end else begin
      burst_left--;
    end

    // a marked beat goes exactly one cycle after the beat placed before it
    if (pending_drop >= 0) begin
      if (!head_ready(pending_drop, 1'b1)) begin
        fail($sformatf("marked beat of series %0d lost its credit", pending_drop));
      end else begin
        send_beat(pending_drop);
      end
      pending_drop = -1;
      return;
    end
    if (cycle - last_beat_cycle < 2 || !send_allowed()) begin
      return;
    end

    chosen = -1;
    if (send_mode == "ordered") begin
      if (file_next < beat_count && head_ready(beat_series(file_next), 1'b0)) begin
        chosen = beat_series(file_next);
      end
    end else begin
      int start;
      start = send_mode == "random" ? random_below(SERIES) : round_robin;
      for (int step = 0; step < SERIES; step++) begin
        int series;
        series = (start + step) % SERIES;
        if (chosen < 0 && head_ready(series, 1'b0)) begin
          chosen = series;
        end
      end
    end
    if (chosen < 0) begin
      return;
    end
    send_beat(chosen);
    round_robin = (chosen + 1) % SERIES;

    // a marked beat now at the head of any series follows in the next cycle
    drop_series = -1;
    if (send_mode == "ordered") begin
      if (file_next < beat_count && head_ready(beat_series(file_next), 1'b1)) begin
        drop_series = beat_series(file_next);
      end
    end else begin
      for (int series = 0; series < SERIES; series++) begin
        if (drop_series < 0 && head_ready(series, 1'b1)) begin
          drop_series = series;
        end
      end
    end
    pending_drop = drop_series;
  endtask

  task automatic drive_reference();
    ref_req_credit <= 1'b0;
    ref_rsp_valid <= 1'b0;
    ref_rsp_bad <= 1'b0;
    ref_credit_driven = 1'b0;
    if (ref_hold && record_open) begin
      return;
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      ref_req_credit <= 1'b1;
      ref_credit_driven = 1'b1;
    end
    if (ref_due.size() > 0 && ref_due[0] <= cycle) begin
      int word;
      word = ref_words.pop_front();
      void'(ref_due.pop_front());
      ref_rsp_valid <= 1'b1;
      ref_rsp_data <= reference[word];
      ref_rsp_bad <= bad_pages[word / 256][0];
    end
  endtask

  task automatic drive_ready();
    if (ready_mode == "random") begin
      rec_ready <= random_below(2) != 0;
    end else if (ready_mode == "bursty") begin
      if (ready_left == 0) begin
        ready_level = !ready_level;
        ready_left = ready_level ? 1 + random_below(30) : 1 + random_below(80);
      end else begin
        ready_left--;
      end
      rec_ready <= ready_level;
    end else if (ready_mode == "slow") begin
      rec_ready <= random_below(8) == 0;
    end else begin
      rec_ready <= 1'b1;
    end
  endtask

  // one clock edge of the bench
  task automatic step();
    @(posedge core_clk);
    #(DRIVE_NS);
    cycle++;
    rst_now = core_rst_n;

    if (!rst_now) begin
      if (!rst_prev) begin
        check_reset_outputs();
      end
      restart_case();
    end else begin
      if (rst_prev) begin
        check_known_outputs();
        sample_events();
      end
      sample_credits();
      sample_reference();
      sample_records();
    end

    // next cycle's reset
    rst_next = 1'b1;
    if (cycle < init_reset_cycles) begin
      rst_next = 1'b0;
    end
    if (!reset_done && reset_at_record >= 0 && rec_next >= reset_at_record && reset_start < 0) begin
      reset_start = cycle + random_below(7);
      reset_end = reset_start + reset_cycles;
      restarts++;
      $display("core reset from cycle %0d for %0d cycles, at record line %0d", reset_start, reset_cycles, rec_next);
    end
    if (reset_start >= 0 && cycle >= reset_start && cycle < reset_end) begin
      rst_next = 1'b0;
    end
    if (reset_start >= 0 && cycle >= reset_end) begin
      reset_done = 1'b1;
    end
    core_rst_n <= rst_next;
    rst_prev = rst_now;

    if (!rst_next) begin
      if (junk_in_reset && cycle > 2) begin
        junk_inputs();
      end else begin
        idle_inputs();
        rec_ready <= 1'b0;
      end
    end else begin
      drive_blocks();
      drive_reference();
      drive_ready();
    end
  endtask

  // read interval over the middle of each container slice
  task automatic print_interval();
    longint total;
    int intervals;
    int position;
    total = 0;
    intervals = 0;
    position = 0;
    for (int index = 1; index < header_cycle.size(); index++) begin
      if (header_container[index] != header_container[index - 1]) begin
        position = 0;
      end else begin
        position++;
        if (position > 2) begin
          total += header_cycle[index] - header_cycle[index - 1];
          intervals++;
        end
      end
    end
    if (intervals == 0) begin
      fail("too few read records to measure the read interval");
    end else begin
      $display("read interval: %0d cycles over %0d intervals", total, intervals);
      $display("FIGURE read_interval_cycles %0d", (total + intervals - 1) / intervals);
      if ((total + intervals - 1) / intervals > READ_INTERVAL_LIMIT) begin
        fail($sformatf("read interval above %0d cycles", READ_INTERVAL_LIMIT));
      end
    end
  endtask

  task automatic final_checks();
    for (int series = 0; series < SERIES; series++) begin
      if (series_next[series] != series_size[series]) begin
        fail($sformatf("series %0d: %0d of %0d beats sent", series, series_next[series], series_size[series]));
      end
      if (credits[series] != initial_credits[series]) begin
        fail($sformatf("series %0d holds %0d of its %0d credits at the end", series, credits[series], initial_credits[series]));
      end
    end
    if (slices_opened != span_end_word.size()) begin
      fail($sformatf("ref_low_valid rose %0d times for %0d headers", slices_opened, span_end_word.size()));
    end
    if (ref_words.size() != 0 || ref_credits != 4) begin
      fail($sformatf("reference port not idle: %0d responses due, %0d request credits", ref_words.size(), ref_credits));
    end
    if (count_record != expect_read_records) begin
      fail($sformatf("evt_record pulsed %0d times for %0d read records", count_record, expect_read_records));
    end
    if (count_spacing != expect_spacing) begin
      fail($sformatf("evt_spacing pulsed %0d times for %0d marked beats", count_spacing, expect_spacing));
    end
    if (count_crc != expect_crc) begin
      fail($sformatf("evt_crc pulsed %0d times for %0d blocks with a bad CRC", count_crc, expect_crc));
    end
    if (count_bound != expect_bound) begin
      fail($sformatf("evt_bound pulsed %0d times for %0d trailers with the bound bit", count_bound, expect_bound));
    end
    if (count_layout != expect_layout) begin
      fail($sformatf("evt_layout pulsed %0d times for %0d trailers with the layout bit", count_layout, expect_layout));
    end
    if (count_table != expect_table) begin
      fail($sformatf("evt_table pulsed %0d times for %0d trailers with the table bit", count_table, expect_table));
    end
    if (count_window != expect_window) begin
      fail($sformatf("evt_window pulsed %0d times for %0d trailers with the window bit", count_window, expect_window));
    end
    if (restarts == 0 && reset_at_record >= 0) begin
      fail("the reset of this run was never applied");
    end
    if (ref_hold && held_records < expect_read_records) begin
      fail($sformatf("reference held back for %0d of %0d read records", held_records, expect_read_records));
    end
  endtask

  task automatic run_bench();
    error_count = 0;
    cycle = 0;
    read_options();
    lanes = crd_pkg::SLICE_LANES;
    compute_credits();
    load_case();
    if (finished) begin
      return;
    end

    core_rst_n = 1'b0;
    ctl_enable = 1'b1;
    ctl_window_base = params[0][23:0];
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rec_ready = 1'b0;
    ready_left = 0;
    ready_level = 1'b0;
    burst_on = 1'b0;
    burst_left = 0;
    idle_inputs();
    rst_prev = 1'b1;
    reset_start = -1;
    reset_end = -1;
    reset_done = 1'b0;
    restarts = 0;
    ref_requests = 0;
    held_records = 0;
    restart_case();
    last_progress = 0;

    while (rec_next < record_count && !finished) begin
      step();
      if (cycle >= max_cycles || cycle - last_progress > stall_cycles) begin
        fail($sformatf("watchdog: %0d of %0d record beats after %0d cycles, %0d beats sent, %0d reference requests",
                       rec_next, record_count, cycle, beats_sent, ref_requests));
        for (int series = 0; series < SERIES; series++) begin
          $display("  series %0d: %0d of %0d beats sent, %0d credits", series, series_next[series],
                   series_size[series], credits[series]);
        end
        finish_run();
      end
    end
    if (finished) begin
      return;
    end

    // drain, and nothing more may come
    repeat (400) begin
      step();
    end
    if (finished) begin
      return;
    end
    final_checks();
    $display("%0d cycles, %0d reference requests, %0d restarts", cycle, ref_requests, restarts);
    if (print_figure && error_count == 0) begin
      print_interval();
    end
    finish_run();
  endtask

  initial begin
    finished = 1'b0;
    run_bench();
  end

endmodule

module crd_top_tb;

  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_RECORDS = 1 << 17;
  localparam int MAX_WORDS = 1 << 15;
  localparam int STREAMS = 64;
  localparam int REFERENCE_STREAM = 63;
  localparam int SLICES = 4;
  localparam int SERIES = 14;
  localparam int MAX_ERRORS = 20;
  localparam int READ_INTERVAL_LIMIT = 160;
  localparam int RING_TIMEOUT = 400;
  localparam int MAX_HEADERS = 4096;

  // a read waits at the head of its slice's queue for at most three grants to other slices, and up to three
  // requests of its own slice can be queued ahead of it, each waiting as long
  localparam int UNCONTENDED_LATENCY = 7;
  localparam int CONTENDED_LATENCY_LIMIT = UNCONTENDED_LATENCY + 4 * 4 - 1;

  // credit of a dropped beat, the interface manual's bound
  localparam int DROP_CREDIT_LIMIT = 100;

  // cycles from a header's first beat at the ingress port to WINDOW_LOW, allowed for the top's pipeline
  localparam int LOW_LAG = 16;

  // a held reference block starts only after this many cycles with no data beat sent, no record beat taken and
  // no reference block ended, by which every slice of the case waits at the head of its queue
  localparam int REFERENCE_QUIET = 4000;

  // ring registers
  localparam int REG_ID = 8'h00;
  localparam int REG_CTRL = 8'h01;
  localparam int REG_WINDOW_BASE = 8'h02;
  localparam int REG_WINDOW_LOW = 8'h03;
  localparam int REG_WINDOW_HIGH = 8'h04;
  localparam int REG_ING_CRC = 8'h10;
  localparam int REG_ING_DROP = 8'h11;
  localparam int REG_LATENCY = 8'h20;
  localparam int REG_CRC = 8'h10;
  localparam int REG_SPACING = 8'h11;
  localparam int REG_BOUND = 8'h12;
  localparam int REG_LAYOUT = 8'h13;
  localparam int REG_TABLE = 8'h14;
  localparam int REG_WINDOW = 8'h15;
  localparam int REG_RECORDS = 8'h16;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_NO_REGISTER = 3;

  // clocks
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  logic core_clk;
  logic ring_clk;

  initial begin
    real high_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    real high_ns;
    ring_period_ns = 10.0;
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    ring_phase_ns = 3.217;
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    high_ns = $floor(ring_period_ns * 500.0) / 1000.0;
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(high_ns);
      ring_clk = 1'b0;
      #(ring_period_ns - high_ns);
    end
  end

  // inputs change a little after the edge, so that no simulator can let the dut see them at that edge
  localparam real DRIVE_NS = 0.05;

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(DRIVE_NS);
  endtask

  // dut
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         ing_valid;
  logic [127:0] ing_data;
  logic [5:0]   ing_stream;
  logic         ing_sob;
  logic         ing_eob;
  logic         ing_link_ack;
  logic         ing_credit_valid;
  logic [5:0]   ing_credit_stream;
  logic         ing_link_up;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic         egr_last;
  logic         egr_link_up;
  logic         egr_ready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic dut_ing_credit_valid;
  logic [5:0] dut_ing_credit_stream;
  logic dut_ing_link_up;
  logic dut_egr_valid;
  logic [127:0] dut_egr_data;
  logic dut_egr_last;
  logic dut_egr_link_up;
  logic [15:0] dut_scan_out;
  logic dut_ring_out_valid;
  logic [15:0] dut_ring_out_data;

  // resets as the dut saw them at the edge
  logic core_rst_sample;
  logic ring_rst_sample;

  always @(posedge core_clk) begin
    core_rst_sample = core_rst_n;
  end

  always @(posedge ring_clk) begin
    ring_rst_sample = ring_rst_n;
  end

  // outputs are taken in the middle of the cycle, away from the edge that changes them
  always @(negedge core_clk) begin
    ing_credit_valid = dut_ing_credit_valid;
    ing_credit_stream = dut_ing_credit_stream;
    ing_link_up = dut_ing_link_up;
    egr_valid = dut_egr_valid;
    egr_data = dut_egr_data;
    egr_last = dut_egr_last;
    egr_link_up = dut_egr_link_up;
    scan_out = dut_scan_out;
  end

  always @(negedge ring_clk) begin
    ring_out_valid = dut_ring_out_valid;
    ring_out_data = dut_ring_out_data;
  end

  crd_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_stream        (ing_stream),
    .ing_sob           (ing_sob),
    .ing_eob           (ing_eob),
    .ing_link_ack      (ing_link_ack),
    .ing_credit_valid  (dut_ing_credit_valid),
    .ing_credit_stream (dut_ing_credit_stream),
    .ing_link_up       (dut_ing_link_up),
    .egr_valid         (dut_egr_valid),
    .egr_data          (dut_egr_data),
    .egr_last          (dut_egr_last),
    .egr_link_up       (dut_egr_link_up),
    .egr_ready         (egr_ready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (dut_ring_out_valid),
    .ring_out_data     (dut_ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (dut_scan_out)
  );

  // case files
  logic [31:0]  params [0:15];
  logic [159:0] beats [0:MAX_BEATS-1];
  logic [159:0] records [0:MAX_RECORDS-1];

  string test_name;
  string case_name;
  int beat_count;
  int record_count;
  int word_count;
  int enable_mask;
  int window_base;
  bit reference_held;
  int egress_order;

  // run options
  string send_mode;
  string ready_mode;
  bit late_ack;
  bit junk_in_reset;
  int core_reset_cycles;
  int ring_reset_cycles;
  int sweep_ring_steps;
  int sweep_core_steps;
  int first_access_delay;
  int reserved_beats;
  bit every_counter;
  bit poll_window_high;
  int low_changes_wanted;
  bit reference_first;
  bit trace;
  longint max_cycles;
  longint stall_cycles;

  // loop bounds held in variables, so that the loops are not unrolled
  int stream_count = STREAMS;
  int slice_count = SLICES;
  int series_count = SERIES;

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

  // errors and the end of the run
  int error_count;
  bit finished;
  longint cycle;
  longint ring_cycle;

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

  task automatic fail(input string message);
    error_count++;
    $display("ERROR at %0t (core cycle %0d, ring cycle %0d): %s", $realtime, cycle, ring_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic abort(input string message);
    $display("ERROR: %s", message);
    error_count++;
    finish_run();
  endtask

  // stream layout
  int initial_credits [STREAMS];

  function automatic int lane_of(input int series, input int lanes);
    if (series == 13) begin
      return 0;
    end
    return 1 + series % (lanes - 1);
  endfunction

  task automatic compute_credits();
    int lanes;
    lanes = crd_pkg::SLICE_LANES;
    for (int stream = 0; stream < stream_count; stream++) begin
      initial_credits[stream] = 0;
    end
    for (int series = 0; series < series_count; series++) begin
      int sharing;
      int rounded;
      sharing = 0;
      for (int other = 0; other < series_count; other++) begin
        if (lane_of(other, lanes) == lane_of(series, lanes)) begin
          sharing++;
        end
      end
      rounded = 1;
      while (rounded < sharing) begin
        rounded = rounded * 2;
      end
      for (int slice = 0; slice < slice_count; slice++) begin
        initial_credits[16 * slice + series] = (128 / rounded) / 2;
      end
    end
    initial_credits[REFERENCE_STREAM] = 32;
  endtask

  function automatic bit stream_reserved(input int stream);
    return stream != REFERENCE_STREAM && stream % 16 >= SERIES;
  endfunction

  // crc32 of the block bytes before the crc field
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] state;
    state = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      state = state[0] ? (state >> 1) ^ 32'hedb8_8320 : state >> 1;
    end
    return state;
  endfunction

  // beat fields
  function automatic int beat_stream(input int index);
    return int'(beats[index][159:152]);
  endfunction

  function automatic logic [7:0] beat_flags(input int index);
    return beats[index][151:144];
  endfunction

  // per-stream beat lists and expectations
  int stream_first [STREAMS];
  int stream_size [STREAMS];
  int next_in_stream [MAX_BEATS];
  int header_sequence [$];
  int slice_lines [SLICES][MAX_RECORDS];
  int slice_record_lines [SLICES];
  int expect_records [SLICES];
  int expect_crc [SLICES];
  int expect_spacing [SLICES];
  int expect_bound [SLICES];
  int expect_layout [SLICES];
  int expect_table [SLICES];
  int expect_window [SLICES];
  bit crc_count_known [SLICES];
  int expect_ing_crc;
  int expect_ing_drop;
  int expect_idle;
  int expect_low;
  bit high_allowed [int];

  task automatic load_case();
    string required_files [4] = '{"params.hex", "beats.hex", "records.hex", "reference.hex"};
    string case_dir;
    int handle;
    logic [31:0] crc_state [STREAMS];
    bit block_dropped [STREAMS];
    bit header_next [SLICES];
    int last_of_stream [STREAMS];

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
    window_base = int'(params[0]);
    enable_mask = int'(params[1]);
    beat_count = int'(params[2]);
    record_count = int'(params[3]);
    word_count = int'(params[4]);
    reference_held = params[7][16];
    egress_order = int'(params[7][15:0]);
    if (params[6] === 32'hffff_ffff || params[6][1] !== 1'b1) begin
      abort($sformatf("case %s is not a top case (flags %h)", case_name, params[6]));
      return;
    end
    if (beat_count <= 0 || beat_count >= MAX_BEATS || record_count <= 0 || record_count >= MAX_RECORDS
        || enable_mask <= 0 || enable_mask > 15) begin
      abort($sformatf("case %s sizes out of range: %0d beats, %0d records, mask %h",
                      case_name, beat_count, record_count, enable_mask));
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
    if (beats[beat_count][151] !== 1'b1 || records[record_count][151] !== 1'b1) begin
      abort($sformatf("case %s end markers missing", case_name));
      return;
    end

    // beats per stream, block crcs
    for (int stream = 0; stream < stream_count; stream++) begin
      stream_first[stream] = -1;
      stream_size[stream] = 0;
      last_of_stream[stream] = -1;
      crc_state[stream] = 32'hffff_ffff;
      block_dropped[stream] = 1'b0;
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      expect_crc[slice] = 0;
      expect_spacing[slice] = 0;
      crc_count_known[slice] = 1'b1;
    end
    expect_ing_crc = 0;
    expect_ing_drop = 0;
    expect_idle = 0;
    expect_low = 0;
    header_sequence.delete();
    high_allowed.delete();
    high_allowed[0] = 1'b1;
    begin
      int block_beats;
      int loaded;
      block_beats = 0;
      loaded = 0;
      for (int index = 0; index < beat_count; index++) begin
        if (beat_stream(index) == REFERENCE_STREAM) begin
          block_beats++;
          if (beat_flags(index)[1]) begin
            loaded += (block_beats - 1) / 2;
            high_allowed[loaded] = 1'b1;
            block_beats = 0;
          end
        end
      end
    end
    for (int index = 0; index < beat_count; index++) begin
      int stream;
      logic [7:0] flags;
      logic [31:0] crc;
      if ($isunknown(beats[index]) || beats[index][151] || beats[index][159:158] != 0) begin
        abort($sformatf("case %s beats line %0d unusable: %h", case_name, index, beats[index]));
        return;
      end
      stream = beat_stream(index);
      flags = beat_flags(index);
      if (last_of_stream[stream] < 0) begin
        stream_first[stream] = index;
      end else begin
        next_in_stream[last_of_stream[stream]] = index;
      end
      next_in_stream[index] = -1;
      last_of_stream[stream] = index;
      stream_size[stream]++;
      if (stream_reserved(stream)) begin
        expect_ing_drop++;
        continue;
      end
      if (stream % 16 == 0 && stream != REFERENCE_STREAM) begin
        header_sequence.push_back(index);
        if (flags[0]) begin
          expect_low = int'(beats[index][95:64]) / 64 - window_base;
        end
      end
      if (stream != REFERENCE_STREAM && flags[3]) begin
        expect_spacing[stream / 16]++;
        expect_idle += int'(flags[4]);
        block_dropped[stream] = 1'b1;
      end
      if (flags[0]) begin
        crc_state[stream] = 32'hffff_ffff;
      end
      crc = crc_state[stream];
      for (int byte_index = 0; byte_index < (flags[1] ? 12 : 16); byte_index++) begin
        crc = crc_byte(crc, beats[index][8 * byte_index +: 8]);
      end
      crc_state[stream] = crc;
      if (flags[1]) begin
        if ((crc ^ 32'hffff_ffff) != beats[index][127:96]) begin
          if (stream == REFERENCE_STREAM) begin
            expect_ing_crc++;
          end else begin
            expect_crc[stream / 16]++;
            if (block_dropped[stream]) begin
              crc_count_known[stream / 16] = 1'b0;
            end
          end
        end
        block_dropped[stream] = 1'b0;
      end
    end

    // records per slice
    for (int slice = 0; slice < slice_count; slice++) begin
      slice_record_lines[slice] = 0;
      expect_records[slice] = 0;
      expect_bound[slice] = 0;
      expect_layout[slice] = 0;
      expect_table[slice] = 0;
      expect_window[slice] = 0;
      header_next[slice] = 1'b1;
    end
    for (int index = 0; index < record_count; index++) begin
      int slice;
      int kind;
      if ($isunknown(records[index]) || records[index][151] || records[index][159:152] >= SLICES) begin
        abort($sformatf("case %s records line %0d unusable: %h", case_name, index, records[index]));
        return;
      end
      slice = int'(records[index][159:152]);
      slice_lines[slice][slice_record_lines[slice]] = index;
      slice_record_lines[slice]++;
      if (header_next[slice]) begin
        kind = int'(records[index][127:120]);
        if (kind == 1) begin
          expect_records[slice]++;
        end
        if (kind == 3) begin
          expect_bound[slice] += int'(records[index][114]);
          expect_layout[slice] += int'(records[index][115]);
          expect_table[slice] += int'(records[index][116]);
          expect_window[slice] += int'(records[index][117]);
        end
      end
      header_next[slice] = records[index][144];
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      if (enable_mask[slice] && expect_records[slice] != int'(params[8 + slice])) begin
        abort($sformatf("case %s slice %0d: records.hex holds %0d read records, params give %0d",
                        case_name, slice, expect_records[slice], params[8 + slice]));
        return;
      end
    end
    $display("case %s: %0d beats, %0d record beats, %0d reference words, slices %b, window base %0d",
             case_name, beat_count, record_count, word_count, enable_mask[3:0], window_base);
    for (int slice = 0; slice < slice_count; slice++) begin
      if (enable_mask[slice]) begin
        $display("  slice %0d: %0d read records, %0d record beats, %0d bad data blocks, %0d marked beats",
                 slice, expect_records[slice], slice_record_lines[slice], expect_crc[slice], expect_spacing[slice]);
      end
    end
    $display("  %0d bad reference blocks, %0d beats on reserved streams, final low word %0d",
             expect_ing_crc, expect_ing_drop, expect_low);
  endtask

  task automatic read_options();
    int seed;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = "";
    void'($value$plusargs("case=%s", case_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed) * 64'h0000_0001_0000_01b3;
    void'(random_next());
    send_mode = "fast";
    void'($value$plusargs("send=%s", send_mode));
    ready_mode = "always";
    void'($value$plusargs("ready=%s", ready_mode));
    late_ack = $test$plusargs("late");
    junk_in_reset = !$test$plusargs("no_junk");
    core_reset_cycles = 64;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    ring_reset_cycles = 4;
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    sweep_ring_steps = 8;
    void'($value$plusargs("sweep_ring_steps=%d", sweep_ring_steps));
    sweep_core_steps = 28;
    trace = $test$plusargs("trace");
    every_counter = !$test$plusargs("few_counters");
    poll_window_high = $test$plusargs("poll_window");
    low_changes_wanted = test_name == "workload" || test_name == "window" ? 2 : 0;
    reference_first = $test$plusargs("reference_first");
    reserved_beats = 0;
    void'($value$plusargs("reserved=%d", reserved_beats));
    first_access_delay = 0;
    void'($value$plusargs("first_access_delay=%d", first_access_delay));
    void'($value$plusargs("sweep_core_steps=%d", sweep_core_steps));
    max_cycles = 600000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    stall_cycles = 30000;
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
  endtask

  // dma, egress receiver and reset checks

  // dma state, never reset with the dut
  bit dma_go;
  bit dma_ack;
  int ack_wait;
  longint ack_edge;
  int credits [STREAMS];
  int stream_cursor [STREAMS];
  int stream_sent [STREAMS];
  int header_position;
  longint slice_last_beat [SLICES];
  int pending_drop;
  int pending_reserved;
  int reserved_sent;
  longint last_reserved;
  int dma_round_robin;
  int beats_sent;
  longint window_cycle [STREAMS];
  int window_owed [STREAMS];
  int window_credits [STREAMS];
  longint window_first [STREAMS];
  bit window_marked [STREAMS];
  int windows_open;
  int drops_sent;
  int drops_checked;
  int drops_exact;
  int drops_idle_sent;
  longint drop_credit_worst;

  // container slice headers sent, for the window low
  localparam int MAX_CONTAINERS = 256;
  int sent_count [SLICES];
  int sent_start [SLICES][MAX_CONTAINERS];
  longint header_sent_cycle [$];
  int header_sent_start [$];
  longint last_activity;
  int reference_block_beats;
  int reference_words_closed;
  longint reference_closed_cycle;
  longint last_progress;

  // egress receiver state
  int rx_next [SLICES];
  int rx_candidates;
  int rx_slice;
  bit rx_in_record;
  int rx_beat;
  int rx_last_slice;
  int rx_record_beats;
  int rx_total;
  bit rx_hold_check;
  logic [128:0] rx_hold_value;
  int ready_left;
  bit ready_level;
  longint header_cycle [SLICES][MAX_HEADERS];
  int header_container [SLICES][MAX_HEADERS];
  int header_count [SLICES];
  int rx_container [SLICES];
  int rx_committed [SLICES];
  int discarded_beats;
  int link_falls;

  // reset observation
  int core_low_edges;
  bit core_seen_reset;
  bit link_up_prev;
  bit egr_link_prev;
  longint core_release_edge;
  bit ingress_checks;

  function automatic bit all_received();
    for (int slice = 0; slice < slice_count; slice++) begin
      if (rx_next[slice] < slice_record_lines[slice]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic dma_restart();
    for (int stream = 0; stream < stream_count; stream++) begin
      stream_cursor[stream] = stream_first[stream];
      stream_sent[stream] = 0;
    end
    header_position = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      slice_last_beat[slice] = -10;
    end
    pending_drop = -1;
    pending_reserved = -1;
    for (int stream = 0; stream < stream_count; stream++) begin
      window_cycle[stream] = -1;
    end
    windows_open = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      sent_count[slice] = 0;
    end
    header_sent_cycle.delete();
    header_sent_start.delete();
    drops_sent = 0;
    drops_checked = 0;
    drops_exact = 0;
    drops_idle_sent = 0;
    drop_credit_worst = 0;
    reserved_sent = 0;
    last_reserved = 0;
    dma_round_robin = 0;
    beats_sent = 0;
    reference_block_beats = 0;
    reference_words_closed = 0;
    reference_closed_cycle = -1;
    last_activity = cycle;
  endtask

  task automatic receiver_restart();
    for (int slice = 0; slice < slice_count; slice++) begin
      rx_next[slice] = 0;
      header_count[slice] = 0;
      rx_container[slice] = 0;
      rx_committed[slice] = 0;
    end
    rx_in_record = 1'b0;
    rx_last_slice = SLICES - 1;
    rx_total = 0;
    rx_hold_check = 1'b0;
  endtask

  task automatic forget_credits();
    for (int stream = 0; stream < stream_count; stream++) begin
      credits[stream] = 0;
    end
    pending_drop = -1;
    pending_reserved = -1;
    // a credit that was due as the link fell is lost, so its window is not judged
    drops_sent -= windows_open;
    for (int stream = 0; stream < stream_count; stream++) begin
      window_cycle[stream] = -1;
    end
    windows_open = 0;
  endtask

  // link start, credits
  task automatic dma_link();
    if (!ing_link_up) begin
      if (dma_ack) begin
        forget_credits();
      end
      dma_ack = 1'b0;
      ack_wait = 0;
      ack_edge = -1;
      ing_link_ack <= 1'b0;
      return;
    end
    if (!dma_ack) begin
      if (late_ack && ack_wait == 0) begin
        ack_wait = 1;
        return;
      end
      forget_credits();
      dma_ack = 1'b1;
      ack_edge = cycle + 1;
      ing_link_ack <= 1'b1;
    end
  endtask

  task automatic dma_credits();
    int stream;

    // no beat of the stream is sent while its window is open, so only the credits that the stream owed at the
    // drop and the one of the dropped beat can come
    if (windows_open > 0) begin
      for (int index = 0; index < stream_count; index++) begin
        if (window_cycle[index] >= 0 && cycle - window_cycle[index] > DROP_CREDIT_LIMIT) begin
          close_window(index);
        end
      end
    end

    if (!ing_credit_valid) begin
      return;
    end
    stream = int'(ing_credit_stream);
    if (!ing_link_up) begin
      fail($sformatf("credit for stream %0d while ing_link_up is 0", stream));
      return;
    end
    if (ack_edge < 0 || cycle <= ack_edge) begin
      fail($sformatf("credit for stream %0d before ing_link_ack was seen", stream));
      return;
    end
    if (window_cycle[stream] >= 0) begin
      window_credits[stream]++;
      if (window_credits[stream] == 1) begin
        window_first[stream] = cycle;
      end
    end
    if (credits[stream] >= initial_credits[stream]) begin
      fail($sformatf("credit for stream %0d beyond the %0d it may hold", stream, initial_credits[stream]));
      return;
    end
    credits[stream]++;
    last_progress = cycle;
  endtask

  task automatic close_window(input int stream);
    int owed;
    int got;
    owed = window_owed[stream];
    got = window_credits[stream];
    if (got == 0) begin
      fail($sformatf("no credit of stream %0d within %0d cycles of the beat dropped at core cycle %0d",
                     stream, DROP_CREDIT_LIMIT, window_cycle[stream]));
    end else if (got > owed + 1) begin
      fail($sformatf("%0d credits of stream %0d within %0d cycles of the beat dropped at core cycle %0d, which owed %0d",
                     got, stream, DROP_CREDIT_LIMIT, window_cycle[stream], owed + 1));
    end else if (window_first[stream] - window_cycle[stream] > drop_credit_worst) begin
      drop_credit_worst = window_first[stream] - window_cycle[stream];
    end
    if (owed == 0) begin
      drops_exact++;
      $display("beat dropped on stream %0d at core cycle %0d, no other credit owed: %0d credit, after %0d cycles",
               stream, window_cycle[stream], got, window_first[stream] - window_cycle[stream]);
    end else begin
      $display("beat dropped on stream %0d at core cycle %0d, %0d other credits owed: %0d credits, the first after %0d cycles",
               stream, window_cycle[stream], owed, got, window_first[stream] - window_cycle[stream]);
      if (window_marked[stream]) begin
        fail($sformatf("beat dropped on stream %0d at core cycle %0d was to be sent with no other credit owed",
                       stream, window_cycle[stream]));
      end
    end
    drops_checked++;
    window_cycle[stream] = -1;
    windows_open--;
  endtask

  // window word of a genome position, a position below the window base counting as word 0
  function automatic int window_word(input logic [31:0] position);
    if (int'(position[31:6]) < window_base) begin
      return 0;
    end
    return int'(position[31:6]) - window_base;
  endfunction

  function automatic bit head_sendable(input int stream, input bit want_drop);
    int index;
    int slice;
    index = stream_cursor[stream];
    if (index < 0 || window_cycle[stream] >= 0) begin
      return 1'b0;
    end
    if (beat_flags(index)[3] != want_drop) begin
      return 1'b0;
    end
    if (stream_reserved(stream)) begin
      return !want_drop;
    end
    if (credits[stream] == 0) begin
      return 1'b0;
    end
    if (stream == REFERENCE_STREAM && reference_held && reference_block_beats == 0) begin
      return !want_drop && beats_sent + stream_size[REFERENCE_STREAM] - stream_sent[REFERENCE_STREAM] == beat_count
             && cycle - last_activity >= REFERENCE_QUIET;
    end
    if (stream == REFERENCE_STREAM) begin
      return !want_drop;
    end
    if (data_held(stream)) begin
      return 1'b0;
    end

    // slices wait until the whole reference is written, so that no read waits for a word or a bank write
    if (reference_first && (reference_closed_cycle < 0 || cycle - reference_closed_cycle < 64)) begin
      return 1'b0;
    end
    if (stream % 16 == 0 && header_sequence[header_position] != index) begin
      return 1'b0;
    end
    slice = stream / 16;

    // a marked drop waits until every earlier beat of its stream is credited
    if (want_drop && beat_flags(index)[4]) begin
      return credits[stream] == initial_credits[stream];
    end
    if (want_drop) begin
      return 1'b1;
    end
    return cycle - slice_last_beat[slice] >= 2;
  endfunction

  task automatic send_beat(input int stream);
    int index;
    index = stream_cursor[stream];
    stream_cursor[stream] = next_in_stream[index];
    stream_sent[stream]++;
    if (beat_flags(index)[3] && !stream_reserved(stream) && stream != REFERENCE_STREAM) begin
      window_cycle[stream] = cycle;
      window_owed[stream] = initial_credits[stream] - credits[stream];
      window_credits[stream] = 0;
      window_marked[stream] = beat_flags(index)[4];
      windows_open++;
      drops_sent++;
      drops_idle_sent += int'(beat_flags(index)[4]);
    end
    if (!stream_reserved(stream)) begin
      credits[stream]--;
    end
    if (stream % 16 == 0 && stream != REFERENCE_STREAM) begin
      header_position++;
      if (beat_flags(index)[0] && sent_count[stream / 16] < MAX_CONTAINERS) begin
        sent_start[stream / 16][sent_count[stream / 16]] = window_word(beats[index][95:64]);
        sent_count[stream / 16]++;
        header_sent_cycle.push_back(cycle);
        header_sent_start.push_back(window_word(beats[index][95:64]));
      end
    end
    if (stream != REFERENCE_STREAM) begin
      slice_last_beat[stream / 16] = cycle;
      last_activity = cycle;
    end else begin
      reference_block_beats++;
      if (beats[index][145]) begin
        last_activity = cycle;
        reference_words_closed += (reference_block_beats - 1) / 2;
        reference_block_beats = 0;
        if (reference_words_closed == word_count) begin
          reference_closed_cycle = cycle;
        end
      end
    end
    beats_sent++;
    ing_valid <= 1'b1;
    ing_data <= beats[index][127:0];
    ing_stream <= 6'(stream);
    ing_sob <= beats[index][144];
    ing_eob <= beats[index][145];
    last_progress = cycle;
  endtask

  task automatic dma_junk();
    logic [127:0] junk;
    int slice;
    junk = {random_next(), random_next(), random_next(), random_next()};
    slice = random_below(SLICES);
    ing_valid <= 1'b1;
    ing_data <= junk;
    ing_stream <= 6'(16 * slice + random_below(SERIES));
    ing_sob <= junk[0];
    ing_eob <= junk[1];
  endtask

  task automatic dma_drive();
    int chosen;
    int drop_stream;
    ing_valid <= 1'b0;
    ing_sob <= 1'b0;
    ing_eob <= 1'b0;

    if (core_low_edges >= 5 && core_seen_reset && junk_in_reset) begin
      if (cycle[0]) begin
        dma_junk();
      end
      return;
    end
    if (!dma_go || !dma_ack || !ing_link_up) begin
      return;
    end

    if (pending_reserved >= 0) begin
      logic [127:0] junk;
      junk = {random_next(), random_next(), random_next(), random_next()};
      ing_valid <= 1'b1;
      ing_data <= junk;
      ing_stream <= 6'(pending_reserved);
      ing_sob <= junk[0];
      ing_eob <= junk[1];
      pending_reserved = -1;
      reserved_sent++;
      last_reserved = cycle;
      return;
    end

    // a marked beat goes exactly one cycle after the beat placed before it
    if (pending_drop >= 0) begin
      if (head_sendable(pending_drop, 1'b1)) begin
        send_beat(pending_drop);
      end else begin
        fail($sformatf("marked beat of stream %0d could not follow its slice's beat", pending_drop));
      end
      pending_drop = -1;
      return;
    end
    if (send_mode == "random" && random_below(3) == 0) begin
      return;
    end

    chosen = -1;
    for (int step = 0; step < stream_count; step++) begin
      int stream;
      stream = (dma_round_robin + step) % STREAMS;
      if (chosen < 0 && head_sendable(stream, 1'b0)) begin
        chosen = stream;
      end
    end
    if (chosen < 0) begin
      return;
    end
    send_beat(chosen);
    dma_round_robin = send_mode == "random" ? random_below(STREAMS) : (chosen + 1) % STREAMS;

    // a marked beat of the same slice now at the head of a stream follows in the next cycle
    if (chosen == REFERENCE_STREAM || stream_reserved(chosen)) begin
      return;
    end
    drop_stream = -1;
    for (int series = 0; series < series_count; series++) begin
      if (drop_stream < 0 && head_sendable(16 * (chosen / 16) + series, 1'b1)) begin
        drop_stream = 16 * (chosen / 16) + series;
      end
    end
    pending_drop = drop_stream;

    // a beat on a reserved stream right behind a beat of a slice must not count against that slice
    if (pending_drop < 0 && reserved_sent < reserved_beats && cycle - last_reserved > 300) begin
      pending_reserved = 16 * (chosen / 16) + (chosen / 16 == 3 ? 14 : 14 + int'(cycle[1]));
    end
  endtask

  // egress
  task automatic drive_ready();
    egress_hold_update();
    if (core_low_edges >= 5 && core_seen_reset) begin
      egr_ready <= random_below(2) != 0;
    end else if (egress_holding) begin
      egr_ready <= 1'b0;
    end else if (ready_mode == "random") begin
      egr_ready <= random_below(2) != 0;
    end else if (ready_mode == "bursty") begin
      if (ready_left == 0) begin
        ready_level = !ready_level;
        ready_left = ready_level ? 1 + random_below(40) : 1 + random_below(120);
      end else begin
        ready_left--;
      end
      egr_ready <= ready_level;
    end else if (ready_mode == "slow") begin
      egr_ready <= random_below(6) == 0;
    end else begin
      egr_ready <= 1'b1;
    end
  endtask

  function automatic bit line_matches(input int slice, input int offset);
    int position;
    position = rx_next[slice] + offset;
    if (position >= slice_record_lines[slice]) begin
      return 1'b0;
    end
    return records[slice_lines[slice][position]][127:0] === egr_data
           && records[slice_lines[slice][position]][144] === egr_last;
  endfunction

  task automatic report_heads();
    for (int slice = 0; slice < slice_count; slice++) begin
      if (rx_next[slice] + rx_beat < slice_record_lines[slice]) begin
        $display("  slice %0d expects line %0d: %h last %b", slice, slice_lines[slice][rx_next[slice] + rx_beat],
                 records[slice_lines[slice][rx_next[slice] + rx_beat]][127:0],
                 records[slice_lines[slice][rx_next[slice] + rx_beat]][144]);
      end else begin
        $display("  slice %0d expects nothing more", slice);
      end
    end
  endtask

  task automatic receive_beat();
    int kind;
    int matching;
    if (!rx_in_record) begin
      rx_candidates = 0;
      rx_beat = 0;
      for (int slice = 0; slice < slice_count; slice++) begin
        if (line_matches(slice, 0)) begin
          rx_candidates |= 1 << slice;
        end
      end
      if (rx_candidates == 0) begin
        fail($sformatf("egress record header %h last %b matches no slice", egr_data, egr_last));
        report_heads();
        rx_in_record = !egr_last;
        rx_slice = -1;
        return;
      end
      kind = int'(egr_data[127:120]);
      if (kind == 1 && egr_last) begin
        fail("read record header marked last");
      end
      if ((kind == 2 || kind == 3) && !egr_last) begin
        fail($sformatf("kind %0d record longer than one beat", kind));
      end
    end else begin
      if (rx_slice < 0) begin
        rx_in_record = !egr_last;
        return;
      end
      matching = 0;
      for (int slice = 0; slice < slice_count; slice++) begin
        if (rx_candidates[slice] && line_matches(slice, rx_beat)) begin
          matching |= 1 << slice;
        end
      end
      if (matching == 0) begin
        fail($sformatf("egress beat %0d of a record of slice %0d: got %h last %b", rx_beat, rx_slice, egr_data, egr_last));
        report_heads();
        matching = rx_candidates;
      end
      rx_candidates = matching;
    end

    // first candidate in round-robin order after the last sender
    rx_slice = -1;
    for (int step = 1; step <= SLICES; step++) begin
      int slice;
      slice = (rx_last_slice + step) % SLICES;
      if (rx_slice < 0 && rx_candidates[slice]) begin
        rx_slice = slice;
      end
    end
    if (rx_beat == 0 && int'(egr_data[127:120]) == 1) begin
      if (header_count[rx_slice] < MAX_HEADERS) begin
        header_cycle[rx_slice][header_count[rx_slice]] = cycle;
        header_container[rx_slice][header_count[rx_slice]] = rx_container[rx_slice];
        header_count[rx_slice]++;
      end
    end
    rx_beat++;
    rx_in_record = !egr_last;
    if (egr_last) begin
      if (int'(records[slice_lines[rx_slice][rx_next[rx_slice]]][127:120]) == 3) begin
        rx_container[rx_slice]++;
        rx_committed[rx_slice] = rx_next[rx_slice] + rx_beat;
      end
      rx_next[rx_slice] += rx_beat;
      rx_last_slice = rx_slice;
      rx_total += rx_beat;
    end
  endtask

  task automatic egress_sample();
    if (rx_hold_check && egr_link_up) begin
      assert (egr_valid === 1'b1 && {egr_last, egr_data} === rx_hold_value)
      else fail($sformatf("egress beat changed or withdrawn before it was taken: held %h, now valid %b %h",
                          rx_hold_value, egr_valid, {egr_last, egr_data}));
    end
    rx_hold_check = egr_valid && !egr_ready && egr_link_up;
    rx_hold_value = {egr_last, egr_data};

    // discard on link fall
    if (egr_link_prev && !egr_link_up) begin
      link_falls++;
      for (int slice = 0; slice < slice_count; slice++) begin
        discarded_beats += rx_next[slice] - rx_committed[slice];
      end
      $display("egr_link_up fell at core cycle %0d: %0d beats of unfinished container slices discarded%s",
               cycle, discarded_beats, rx_in_record ? ", one record cut short" : "");
      receiver_restart();
    end
    egr_link_prev = egr_link_up;

    if (egr_valid && !egr_link_up) begin
      fail("egr_valid while egr_link_up is 0");
      return;
    end
    if (egr_valid && egr_ready) begin
      last_progress = cycle;
      last_activity = cycle;
      receive_beat();
    end
  endtask

  task automatic reset_checks();
    if (core_low_edges >= 5) begin
      if (ing_link_up !== 1'b0 || egr_link_up !== 1'b0 || egr_valid !== 1'b0 || ing_credit_valid !== 1'b0) begin
        fail($sformatf("in core reset: ing_link_up %b egr_link_up %b egr_valid %b ing_credit_valid %b",
                       ing_link_up, egr_link_up, egr_valid, ing_credit_valid));
      end
    end
    if (core_seen_reset && core_low_edges == 0
        && $isunknown({ing_link_up, egr_link_up, egr_valid, ing_credit_valid})) begin
      fail("core outputs unknown after reset");
    end

    // link rises a few cycles after the reset ends
    if (core_seen_reset && ing_link_up && !link_up_prev) begin
      if (cycle - core_release_edge > 8) begin
        fail($sformatf("ing_link_up rose %0d cycles after core_rst_n", cycle - core_release_edge));
      end
    end
    link_up_prev = ing_link_up;
  endtask

  // one core clock edge
  initial begin
    forever begin
      core_edge();
      cycle++;
      if (core_rst_sample === 1'b0) begin
        core_low_edges++;
      end else begin
        if (core_low_edges > 0) begin
          core_release_edge = cycle;
        end
        core_low_edges = 0;
      end
      if (core_low_edges >= 5) begin
        core_seen_reset = 1'b1;
      end
      if (core_seen_reset) begin
        reset_checks();
        dma_link();
        dma_credits();
        egress_sample();
      end
      if (low_probe) begin
        low_probe_update();
      end
      dma_drive();
      drive_ready();
    end
  end

  // ring master

  logic [47:0] ring_frames [$];
  logic [15:0] ring_flits [3];
  int ring_flit_count;
  bit ring_outstanding;
  int ring_low_edges;
  int ring_reset_epoch;
  longint ring_reset_edge;
  event frame_sent;
  event frame_start;

  initial begin
    forever begin
      ring_edge();
      ring_cycle++;
      if (trace && ring_out_valid === 1'b1) begin
        $display("%0t: ring_out %h", $realtime, ring_out_data);
      end
      if (trace && ring_in_valid === 1'b1) begin
        $display("%0t: ring_in %h", $realtime, ring_in_data);
      end
      if (trace && ring_rst_sample !== 1'b1) begin
        $display("%0t: ring_rst_n low at ring edge %0d", $realtime, ring_cycle);
      end
      if (ring_rst_sample === 1'b0) begin
        ring_low_edges++;
      end else begin
        ring_low_edges = 0;
      end
      // a frame cut by a ring reset is not collected
      if (ring_rst_sample !== 1'b1) begin
        if (ring_low_edges >= 4 && ring_out_valid !== 1'b0) begin
          fail("ring_out_valid while the ring is in reset");
        end
        ring_flit_count = 0;
        continue;
      end
      if (ring_out_valid === 1'b1) begin
        ring_flits[ring_flit_count] = ring_out_data;
        ring_flit_count++;
        if (ring_flit_count == 3) begin
          ring_frames.push_back({ring_flits[0], ring_flits[1], ring_flits[2]});
          ring_flit_count = 0;
          if (!ring_outstanding) begin
            fail($sformatf("ring frame %h %h %h returned with none outstanding", ring_flits[0], ring_flits[1], ring_flits[2]));
          end
        end
      end else if (ring_flit_count != 0) begin
        if (ring_cycle - ring_reset_edge > 4) begin
          fail($sformatf("ring frame of %0d flits", ring_flit_count));
        end
        ring_flit_count = 0;
      end
    end
  end

  // one frame at a time, sent by a single process
  bit request_pending;
  bit request_done;
  bit request_write;
  int request_node;
  int request_address;
  logic [31:0] request_data;
  bit request_at_edge;
  int result_status;
  logic [31:0] result_data;
  bit result_lost;

  initial begin
    logic [15:0] header;
    logic [47:0] frame;
    int epoch;
    int waited;
    request_pending = 1'b0;
    request_done = 1'b0;
    forever begin
      wait (request_pending);
      request_pending = 1'b0;
      header = {request_write, 3'(request_node), 8'(request_address), 4'h0};
      if (!request_at_edge) begin
        ring_edge();
      end else begin
        repeat (first_access_delay) begin
          ring_edge();
        end
      end
      epoch = ring_reset_epoch;
      ring_frames.delete();
      ring_outstanding = 1'b1;
      ring_in_valid <= 1'b1;
      ring_in_data <= header;
      -> frame_start;
      if (trace) begin
        $display("%0t: frame %h sent, ring cycle %0d, ring_rst_n %b", $realtime, header, ring_cycle, ring_rst_n);
      end
      ring_edge();
      ring_in_data <= request_data[31:16];
      ring_edge();
      ring_in_data <= request_data[15:0];
      -> frame_sent;
      ring_edge();
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      waited = 0;
      result_lost = 1'b0;
      result_status = -1;
      result_data = 'x;
      while (ring_frames.size() == 0) begin
        ring_edge();
        waited++;
        if (ring_reset_epoch != epoch && ring_rst_sample === 1'b1 && ring_low_edges == 0 && waited > 2) begin
          result_lost = 1'b1;
          break;
        end
        if (waited > RING_TIMEOUT) begin
          fail($sformatf("ring frame %h to node %0d address %h did not return", header, request_node, request_address));
          result_lost = 1'b1;
          break;
        end
      end
      ring_outstanding = 1'b0;
      if (!result_lost) begin
        frame = ring_frames.pop_front();
        result_status = int'(frame[35:32]);
        result_data = {frame[31:16], frame[15:0]};
        if (frame[47:36] != header[15:4]) begin
          fail($sformatf("ring frame %h returned with header %h", header, frame[47:32]));
        end
        if (request_write && result_status == STATUS_DONE && result_data != request_data) begin
          fail($sformatf("ring write frame to node %0d address %h returned data %h for %h",
                         request_node, request_address, result_data, request_data));
        end
      end
      request_done = 1'b1;
    end
  end

  // the caller is at a ring clock edge when now_at_edge is set
  task automatic ring_access(input bit write, input int node, input int address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data, output bit lost,
                             input bit now_at_edge = 1'b0);
    request_write = write;
    request_node = node;
    request_address = address;
    request_data = data;
    request_at_edge = now_at_edge;
    request_done = 1'b0;
    request_pending = 1'b1;
    wait (request_done);
    status = result_status;
    read_data = result_data;
    lost = result_lost;
  endtask

  // a register access that must complete
  task automatic ring_read(input int node, input int address, output logic [31:0] value);
    int status;
    bit lost;
    ring_access(1'b0, node, address, 32'h0, status, value, lost);
    if (lost || status != STATUS_DONE) begin
      fail($sformatf("read of node %0d address %h ended with status %0d%s", node, address, status, lost ? ", frame lost" : ""));
      value = 'x;
    end
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] value);
    int status;
    bit lost;
    logic [31:0] returned;
    ring_access(1'b1, node, address, value, status, returned, lost);
    if (lost || status != STATUS_DONE) begin
      fail($sformatf("write of node %0d address %h ended with status %0d%s", node, address, status, lost ? ", frame lost" : ""));
    end
  endtask

  task automatic ring_expect(input int node, input int address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_read(node, address, value);
    if (value !== expected) begin
      fail($sformatf("%s (node %0d address %h) reads %h, expected %h", name, node, address, value, expected));
    end
  endtask

  // sequences

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_reset_epoch++;
    ring_reset_edge = ring_cycle;
  endtask

  // holds the core reset for its length, then releases between two edges
  task automatic core_reset_pulse(input int length);
    core_edge();
    #(period_ns * 0.3);
    core_reset_assert();
    repeat (length) begin
      core_edge();
    end
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  // the ring reset ends with the release at a ring edge, so the first access follows two edges later
  task automatic ring_reset_pulse(input int length);
    ring_edge();
    ring_reset_assert();
    repeat (length) begin
      ring_edge();
    end
    ring_rst_n <= 1'b1;
    repeat (2) begin
      ring_edge();
    end
  endtask

  task automatic wait_links();
    int waited;
    waited = 0;
    while (!(ing_link_up === 1'b1 && egr_link_up === 1'b1 && dma_ack) && !finished) begin
      core_edge();
      waited++;
      if (waited > 2000) begin
        fail("links did not come up after the core reset");
        return;
      end
    end
  endtask

  task automatic configure();
    ring_expect(0, REG_ID, 32'h4352_4431, "ID");
    ring_write(0, REG_CTRL, 32'h0);
    ring_write(0, REG_WINDOW_BASE, 32'(window_base));
    ring_expect(0, REG_WINDOW_BASE, 32'(window_base), "WINDOW_BASE");
    ring_write(0, REG_CTRL, 32'(enable_mask));
    ring_expect(0, REG_CTRL, 32'(enable_mask), "CTRL");
  endtask

  task automatic start_traffic();
    dma_restart();
    receiver_restart();
    dma_go = 1'b1;
  endtask

  task automatic wait_traffic(input longint limit);
    longint start;
    start = cycle;
    while (!all_received() && !finished) begin
      core_edge();
      if (cycle - start > limit || cycle >= max_cycles || cycle - last_progress > stall_cycles) begin
        fail($sformatf("watchdog: %0d of %0d record beats after %0d cycles, %0d beats sent",
                       rx_total, record_count, cycle - start, beats_sent));
        for (int slice = 0; slice < slice_count; slice++) begin
          $display("  slice %0d: %0d of %0d record beats", slice, rx_next[slice], slice_record_lines[slice]);
        end
        for (int stream = 0; stream < stream_count; stream++) begin
          if (stream_size[stream] > 0) begin
            $display("  stream %0d: %0d of %0d beats sent, %0d credits", stream, stream_sent[stream],
                     stream_size[stream], credits[stream]);
          end
        end
        finish_run();
        return;
      end
    end
  endtask

  // counters and credits once the traffic has drained
  task automatic final_checks(input bit counters);
    repeat (150) begin
      core_edge();
    end
    for (int stream = 0; stream < stream_count; stream++) begin
      if (stream_sent[stream] != stream_size[stream]) begin
        fail($sformatf("stream %0d: %0d of %0d beats sent", stream, stream_sent[stream], stream_size[stream]));
      end
      if (stream != REFERENCE_STREAM && !stream_reserved(stream) && enable_mask[stream / 16]
          && credits[stream] != initial_credits[stream]) begin
        fail($sformatf("stream %0d holds %0d of its %0d credits at the end", stream, credits[stream], initial_credits[stream]));
      end
    end
    if (drops_checked != drops_sent) begin
      fail($sformatf("credits of %0d of %0d dropped beats not judged", drops_sent - drops_checked, drops_sent));
    end
    if (drops_sent > 0) begin
      $display("%0d dropped beats, %0d with no other credit of the stream owed, the first credit within %0d cycles",
               drops_checked, drops_exact, drop_credit_worst);
    end
    if (drops_idle_sent != expect_idle) begin
      fail($sformatf("%0d of %0d marked dropped beats were sent", drops_idle_sent, expect_idle));
    end
    if (!counters) begin
      return;
    end
    check_count = 0;
    add_check(0, REG_WINDOW_HIGH, word_count, "WINDOW_HIGH");
    add_check(0, REG_WINDOW_LOW, expect_low, "WINDOW_LOW");
    add_check(0, REG_ING_CRC, expect_ing_crc, "ING_CRC");
    add_check(0, REG_ING_DROP, expect_ing_drop + reserved_sent, "ING_DROP");
    for (int slice = 0; slice < slice_count; slice++) begin
      if (enable_mask[slice]) begin
        add_check(1 + slice, REG_RECORDS, expect_records[slice], $sformatf("slice %0d RECORDS", slice));
        // counters expected at 0 are read in the runs that ask for every counter
        if (every_counter || expect_spacing[slice] != 0) begin
          add_check(1 + slice, REG_SPACING, expect_spacing[slice], $sformatf("slice %0d SPACING", slice));
        end
        if (crc_count_known[slice] && (every_counter || expect_crc[slice] != 0)) begin
          add_check(1 + slice, REG_CRC, expect_crc[slice], $sformatf("slice %0d CRC", slice));
        end
        if (every_counter || expect_bound[slice] != 0) begin
          add_check(1 + slice, REG_BOUND, expect_bound[slice], $sformatf("slice %0d BOUND", slice));
        end
        if (every_counter || expect_layout[slice] != 0) begin
          add_check(1 + slice, REG_LAYOUT, expect_layout[slice], $sformatf("slice %0d LAYOUT", slice));
        end
        if (every_counter || expect_table[slice] != 0) begin
          add_check(1 + slice, REG_TABLE, expect_table[slice], $sformatf("slice %0d TABLE", slice));
        end
        if (every_counter || expect_window[slice] != 0) begin
          add_check(1 + slice, REG_WINDOW, expect_window[slice], $sformatf("slice %0d WINDOW", slice));
        end
      end
    end
    for (int index = 0; index < check_count; index++) begin
      ring_expect(check_node[index], check_address[index], check_value[index], check_name[index]);
    end
  endtask

  // register checks, read in one loop
  int check_count;
  int check_node [64];
  int check_address [64];
  logic [31:0] check_value [64];
  string check_name [64];

  function automatic void add_check(input int node, input int address, input int value, input string name);
    check_node[check_count] = node;
    check_address[check_count] = address;
    check_value[check_count] = 32'(value);
    check_name[check_count] = name;
    check_count++;
  endfunction

  // registers that need no traffic
  task automatic ring_basics();
    int status;
    bit lost;
    logic [31:0] value;
    ring_access(1'b0, 6, REG_ID, 32'h0, status, value, lost);
    if (lost || status != STATUS_PENDING) begin
      fail($sformatf("frame for node 6 came back with status %0d%s", status, lost ? " (lost)" : ""));
    end
    ring_access(1'b0, 0, 8'h7f, 32'h0, status, value, lost);
    if (lost || status != STATUS_NO_REGISTER) begin
      fail($sformatf("read of node 0 address 7f came back with status %0d", status));
    end
    ring_access(1'b0, 1, 8'h00, 32'h0, status, value, lost);
    if (lost || status != STATUS_NO_REGISTER) begin
      fail($sformatf("read of node 1 address 00 came back with status %0d", status));
    end
  endtask

  task automatic print_interval();
    longint worst;
    worst = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      longint total;
      int intervals;
      int position;
      total = 0;
      intervals = 0;
      position = 0;
      for (int index = 1; index < header_count[slice]; index++) begin
        if (header_container[slice][index] != header_container[slice][index - 1]) begin
          position = 0;
        end else begin
          position++;
          if (position > 2) begin
            total += header_cycle[slice][index] - header_cycle[slice][index - 1];
            intervals++;
          end
        end
      end
      if (intervals > 0) begin
        $display("slice %0d read interval: %0d cycles over %0d intervals", slice, total, intervals);
        if ((total + intervals - 1) / intervals > worst) begin
          worst = (total + intervals - 1) / intervals;
        end
      end
    end
    if (worst == 0) begin
      fail("too few read records to measure the read interval");
    end else begin
      $display("FIGURE read_interval_cycles %0d", worst);
      if (worst > READ_INTERVAL_LIMIT) begin
        fail($sformatf("read interval above %0d cycles", READ_INTERVAL_LIMIT));
      end
    end
  endtask

  task automatic print_latency();
    int worst;
    logic [31:0] value;
    worst = 0;
    for (int bank = 0; bank < 8; bank++) begin
      ring_read(0, REG_LATENCY + bank, value);
      $display("bank %0d reference latency: least %0d, greatest %0d cycles", bank, value[7:0], value[15:8]);
      if (value[7:0] == 8'hff) begin
        fail($sformatf("bank %0d was never read", bank));
      end else if (value[7:0] != 8'd7) begin
        fail($sformatf("bank %0d least latency %0d, not 7", bank, value[7:0]));
      end
      if (value[15:8] < value[7:0]) begin
        fail($sformatf("bank %0d greatest latency %0d below least %0d", bank, value[15:8], value[7:0]));
      end
      if (int'(value[7:0]) > worst) begin
        worst = int'(value[7:0]);
      end
    end
    $display("FIGURE ref_latency_cycles %0d", worst);
    ring_write(0, REG_LATENCY, 32'h0);
    ring_expect(0, REG_LATENCY, 32'h0000_00ff, "REF_LATENCY_BANK0 after a clearing write");
  endtask

  // latency of each bank and slice, with one slice enabled at a time after a core reset. The bench may not reach
  // inside the design, so the bank registers stand in for a monitor at the slice ports. The window is loaded
  // before the first read, so no read waits and every pair must read exactly the uncontended latency.
  task automatic run_latency_pairs();
    logic [31:0] value;
    int least [8][SLICES];
    int greatest [8][SLICES];
    for (int slice = 0; slice < SLICES; slice++) begin
      dma_go = 1'b0;
      core_reset_pulse(core_reset_cycles);
      case_name = $sformatf("top_latency_slice%0d", slice);
      load_case();
      if (finished) begin
        return;
      end
      if (enable_mask != 1 << slice) begin
        abort($sformatf("case %s enables slices %b, not slice %0d alone", case_name, enable_mask[3:0], slice));
        return;
      end
      reference_first = 1'b1;
      wait_links();
      ring_write(0, REG_WINDOW_BASE, 32'(window_base));
      ring_write(0, REG_CTRL, 32'(enable_mask));
      start_traffic();
      wait_traffic(max_cycles);
      if (finished) begin
        return;
      end
      final_checks(1'b0);
      for (int bank = 0; bank < 8; bank++) begin
        ring_read(0, REG_LATENCY + bank, value);
        least[bank][slice] = int'(value[7:0]);
        greatest[bank][slice] = int'(value[15:8]);
      end
    end

    for (int bank = 0; bank < 8; bank++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        $display("bank %0d slice %0d reference latency: least %0d, greatest %0d cycles", bank, slice,
                 least[bank][slice], greatest[bank][slice]);
        if (least[bank][slice] == 255) begin
          fail($sformatf("bank %0d was never read by slice %0d", bank, slice));
        end else if (least[bank][slice] != UNCONTENDED_LATENCY || greatest[bank][slice] != UNCONTENDED_LATENCY) begin
          fail($sformatf("bank %0d slice %0d latency from %0d to %0d cycles, not %0d without contention", bank, slice,
                         least[bank][slice], greatest[bank][slice], UNCONTENDED_LATENCY));
        end
      end
    end
  endtask

  // greatest latency of every bank within what the round robin allows
  task automatic check_contention();
    logic [31:0] value;
    for (int bank = 0; bank < 8; bank++) begin
      ring_read(0, REG_LATENCY + bank, value);
      $display("bank %0d reference latency under contention: least %0d, greatest %0d cycles", bank, value[7:0],
               value[15:8]);
      if (value[7:0] == 8'hff) begin
        fail($sformatf("bank %0d was never read", bank));
      end else if (value[7:0] < 8'(UNCONTENDED_LATENCY)) begin
        fail($sformatf("bank %0d least latency %0d, below %0d", bank, value[7:0], UNCONTENDED_LATENCY));
      end
      if (value[15:8] > 8'(CONTENDED_LATENCY_LIMIT)) begin
        fail($sformatf("bank %0d greatest latency %0d, above the %0d that the round robin allows", bank,
                       value[15:8], CONTENDED_LATENCY_LIMIT));
      end
      if (value[15:8] <= value[7:0]) begin
        fail($sformatf("bank %0d saw no contention (least and greatest %0d)", bank, value[7:0]));
      end
    end
  endtask

  // power-up with both resets from time 0
  task automatic power_up();
    fork
      begin
        repeat (core_reset_cycles) begin
          core_edge();
        end
        #(period_ns * 0.3);
        core_rst_n = 1'b1;
      end
      begin
        repeat (ring_reset_cycles) begin
          ring_edge();
        end
        ring_rst_n <= 1'b1;
        repeat (2) begin
          ring_edge();
        end
      end
    join
  endtask

  // window low, bounded by what the ports show. A slice is busy on a container slice whose trailer has not been
  // received, with a low word from its start up, or idle with a waiting or the newest header start. The window
  // also takes the newest header start, which is therefore its upper bound.
  int low_probe_lowest;
  int low_probe_highest;
  bit low_probe;

  function automatic int newest_header_start(input longint latest);
    for (int index = header_sent_start.size() - 1; index >= 0; index--) begin
      if (header_sent_cycle[index] <= latest) begin
        return header_sent_start[index];
      end
    end
    return 0;
  endfunction

  // starts rise in header order, so the newest start sent by this cycle is no lower than any the top has seen
  task automatic low_bounds(output int lowest, output int highest);
    int newest_seen;
    highest = newest_header_start(cycle);
    newest_seen = newest_header_start(cycle - LOW_LAG);
    lowest = 32'h7fff_ffff;
    for (int slice = 0; slice < slice_count; slice++) begin
      int done;
      int least;
      if (!enable_mask[slice]) begin
        continue;
      end
      done = rx_container[slice];
      least = newest_seen;
      if (done < sent_count[slice] && sent_start[slice][done] < least) begin
        least = sent_start[slice][done];
      end
      if (least < lowest) begin
        lowest = least;
      end
    end
  endtask

  task automatic low_probe_update();
    int lowest;
    int highest;
    low_bounds(lowest, highest);
    if (lowest < low_probe_lowest) begin
      low_probe_lowest = lowest;
    end
    if (highest > low_probe_highest) begin
      low_probe_highest = highest;
    end
  endtask

  // high may only take the end of a reference block whose crc beat has been sent
  bit traffic_done;

  task automatic poll_window(input bit with_high);
    logic [31:0] value;
    int polls;
    int changes;
    int previous;
    int low_polls;
    int low_changes;
    int low_previous;
    polls = 0;
    changes = 0;
    previous = 0;
    low_polls = 0;
    low_changes = 0;
    low_previous = 0;
    while (!traffic_done && !finished) begin
      if (with_high) begin
        ring_read(0, REG_WINDOW_HIGH, value);
        if ($isunknown(value)) begin
          return;
        end
        polls++;
        if (!high_allowed.exists(int'(value))) begin
          fail($sformatf("WINDOW_HIGH reads %0d, not the end of a reference block", value));
        end else if (int'(value) > reference_words_closed) begin
          fail($sformatf("WINDOW_HIGH reads %0d with the crc beats of only %0d words sent", value,
                         reference_words_closed));
        end else if (int'(value) < previous) begin
          fail($sformatf("WINDOW_HIGH fell from %0d to %0d", previous, value));
        end
        changes += int'(int'(value) != previous);
        previous = int'(value);
      end

      // the register is sampled somewhere between the frame's start and its return
      low_probe_lowest = 32'h7fff_ffff;
      low_probe_highest = 0;
      low_probe = 1'b1;
      ring_read(0, REG_WINDOW_LOW, value);
      low_probe = 1'b0;
      if ($isunknown(value)) begin
        return;
      end
      low_polls++;
      if (int'(value) < low_probe_lowest || int'(value) > low_probe_highest) begin
        fail($sformatf("WINDOW_LOW reads %0d, outside %0d to %0d", value, low_probe_lowest, low_probe_highest));
      end
      low_changes += int'(int'(value) != low_previous);
      low_previous = int'(value);
    end
    if (with_high) begin
      $display("WINDOW_HIGH read %0d times during the traffic, %0d changes seen", polls, changes);
      if (changes < 2) begin
        fail($sformatf("WINDOW_HIGH changed %0d times over %0d reads during the traffic", changes, polls));
      end
    end
    $display("WINDOW_LOW read %0d times during the traffic, %0d changes seen", low_polls, low_changes);
    if (low_changes < low_changes_wanted) begin
      fail($sformatf("WINDOW_LOW changed %0d times over %0d reads during the traffic", low_changes, low_polls));
    end
  endtask

  // windows high in the genome word range, each case after a core reset. The first ends at the top word 0xffffff
  // and the second lies across word 0x800000, so that bit 23 of a fetched word also falls
  string high_window_cases [2] = '{"top_window_top", "top_window_high"};

  task automatic run_window();
    run_traffic(1'b1);
    if (finished || !$test$plusargs("high_windows")) begin
      return;
    end

    // the window low moves at most once in these cases, so only its bounds are judged
    low_changes_wanted = 0;
    foreach (high_window_cases[index]) begin
      dma_go = 1'b0;
      core_reset_pulse(core_reset_cycles);
      case_name = high_window_cases[index];
      load_case();
      if (finished) begin
        return;
      end
      if (window_base < 32'h8000 || enable_mask != 15) begin
        abort($sformatf("case %s has window base %h and slices %b", case_name, window_base, enable_mask[3:0]));
        return;
      end
      wait_links();
      configure();
      start_traffic();
      traffic_done = 1'b0;
      fork
        begin
          wait_traffic(max_cycles);
          traffic_done = 1'b1;
        end
        poll_window(1'b0);
      join
      if (finished) begin
        return;
      end
      final_checks(1'b1);
    end

    // every bit of the base falls again
    dma_go = 1'b0;
    core_reset_pulse(core_reset_cycles);
    wait_links();
    ring_expect(0, REG_WINDOW_BASE, 32'h0, "WINDOW_BASE after a core reset");
  endtask

  // runs

  task automatic run_traffic(input bit counters);
    power_up();
    ring_basics();
    configure();
    wait_links();
    start_traffic();
    traffic_done = 1'b0;
    fork
      begin
        wait_traffic(max_cycles);
        traffic_done = 1'b1;
      end
      poll_window(poll_window_high);
    join
    if (finished) begin
      return;
    end
    final_checks(counters);
  endtask

  task automatic run_workload();
    run_traffic(1'b1);
    if (finished) begin
      return;
    end
    print_interval();
    ring_write(1, REG_RECORDS, 32'h0);
    ring_expect(1, REG_RECORDS, 32'h0, "slice 0 RECORDS after a clearing write");
  endtask

  task automatic run_crc();
    run_traffic(1'b1);
    if (finished) begin
      return;
    end
    ring_write(0, REG_ING_CRC, 32'h0);
    ring_expect(0, REG_ING_CRC, 32'h0, "ING_CRC after a clearing write");
  endtask

  task automatic run_latency();
    run_traffic(1'b0);
    if (finished) begin
      return;
    end
    print_latency();
    run_latency_pairs();
  endtask

  task automatic run_contention();
    run_traffic(1'b1);
    if (finished) begin
      return;
    end
    check_contention();
    run_round_robin();
  endtask

  // after a core reset, the case in which one bank grants a read to each slice in one round
  task automatic run_round_robin();
    dma_go = 1'b0;
    core_reset_pulse(core_reset_cycles);
    case_name = "top_round_robin";
    load_case();
    if (finished) begin
      return;
    end
    if (!reference_held || egress_order == 0) begin
      abort($sformatf("case %s holds no reference and no egress order", case_name));
      return;
    end
    send_mode = "fast";
    ready_mode = "always";
    reference_first = 1'b0;
    wait_links();
    configure();
    start_traffic();
    wait_traffic(max_cycles);
    if (finished) begin
      return;
    end
    final_checks(1'b1);
    check_egress_order();
  endtask

  // each slice's second read record, in the order in which they left
  task automatic check_egress_order();
    int order [SLICES];
    int left [SLICES];
    for (int slice = 0; slice < slice_count; slice++) begin
      if (header_count[slice] < 2) begin
        fail($sformatf("slice %0d sent %0d read records, not two", slice, header_count[slice]));
        return;
      end
      left[slice] = slice;
    end
    for (int place = 0; place < slice_count; place++) begin
      for (int other = place + 1; other < slice_count; other++) begin
        if (header_cycle[left[other]][1] < header_cycle[left[place]][1]) begin
          int swap;
          swap = left[place];
          left[place] = left[other];
          left[other] = swap;
        end
      end
      order[place] = (egress_order >> (4 * place)) & 15;
    end
    $display("second read records left from slices %0d %0d %0d %0d, expected %0d %0d %0d %0d", left[0], left[1],
             left[2], left[3], order[0], order[1], order[2], order[3]);
    if (left != order) begin
      fail("second read records left out of the bank's round-robin order");
    end
  endtask

  // core reset alone in mid-record on the egress
  task automatic run_core_reset();
    logic [31:0] value;
    int status;
    bit lost;
    longint limit;
    power_up();
    configure();
    wait_links();
    start_traffic();

    // wait for a read record half sent
    limit = cycle + max_cycles;
    while (!(rx_in_record && rx_beat >= 4 && rx_total > record_count / 3) && !finished) begin
      core_edge();
      if (cycle > limit || cycle - last_progress > stall_cycles) begin
        fail("no record in flight to reset in");
        finish_run();
        return;
      end
    end
    $display("core reset in mid-record at core cycle %0d, %0d record beats received", cycle, rx_total);
    #(period_ns * 0.4);
    core_reset_assert();
    dma_go = 1'b0;
    repeat (10) begin
      core_edge();
    end
    ring_access(1'b0, 1, REG_RECORDS, 32'h0, status, value, lost);
    if (lost || status != STATUS_ABORTED) begin
      fail($sformatf("ring read during core reset ended with status %0d", status));
    end
    while (core_low_edges < core_reset_cycles) begin
      core_edge();
    end
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    if (link_falls == 0) begin
      fail("egr_link_up did not fall in the core reset");
    end
    if (discarded_beats == 0) begin
      fail("the core reset left no record of an unfinished container slice to discard");
    end

    // configuration cleared, then the whole case again
    wait_links();
    ring_expect(0, REG_CTRL, 32'h0, "CTRL after a core reset");
    ring_expect(0, REG_WINDOW_BASE, 32'h0, "WINDOW_BASE after a core reset");
    ring_expect(1, REG_RECORDS, 32'h0, "slice 0 RECORDS after a core reset");
    configure();
    start_traffic();
    wait_traffic(max_cycles);
    if (finished) begin
      return;
    end
    final_checks(1'b1);
  endtask

  // ring reset alone in mid-traffic, a frame in flight
  task automatic run_ring_reset();
    logic [31:0] records_before [SLICES];
    logic [31:0] value;
    int status;
    bit lost;
    power_up();
    configure();
    wait_links();
    start_traffic();
    while (rx_total < record_count / 3 && !finished) begin
      core_edge();
      if (cycle - last_progress > stall_cycles) begin
        fail("traffic stalled before the ring reset");
        finish_run();
        return;
      end
    end
    for (int slice = 0; slice < slice_count; slice++) begin
      if (enable_mask[slice]) begin
        ring_read(1 + slice, REG_RECORDS, records_before[slice]);
      end
    end

    // reset lands while a frame waits on the core
    fork
      ring_access(1'b0, 2, REG_RECORDS, 32'h0, status, value, lost);
      begin
        @(frame_sent);
        ring_edge();
        #(ring_period_ns * 0.5);
        ring_reset_assert();
        ring_junk_for(ring_reset_cycles);
        ring_rst_n <= 1'b1;
      end
    join
    repeat (2) begin
      ring_edge();
    end
    $display("ring reset done at ring cycle %0d, frame in flight %s", ring_cycle, lost ? "dropped" : "returned");

    // first ring cycle after the reset
    ring_access(1'b0, 0, REG_CTRL, 32'h0, status, value, lost, 1'b1);
    if (lost || status != STATUS_DONE || value !== 32'(enable_mask)) begin
      fail($sformatf("first access after the ring reset: status %0d, CTRL %h", status, value));
    end
    ring_expect(0, REG_WINDOW_BASE, 32'(window_base), "WINDOW_BASE after a ring reset");
    for (int slice = 0; slice < slice_count; slice++) begin
      if (enable_mask[slice]) begin
        ring_read(1 + slice, REG_RECORDS, value);
        if (value < records_before[slice]) begin
          fail($sformatf("slice %0d RECORDS fell from %0d to %0d across a ring reset", slice, records_before[slice], value));
        end
      end
    end
    wait_traffic(max_cycles);
    if (finished) begin
      return;
    end
    final_checks(1'b1);
  endtask

  task automatic ring_junk_for(input int length);
    repeat (length) begin
      ring_edge();
      if (ring_low_edges >= 2) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= 16'(random_next());
      end
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // minimum-length resets, together and alone, from a random start
  task automatic run_reset_min();
    logic [31:0] value;
    int status;
    bit lost;
    power_up();
    ring_access(1'b0, 0, REG_ID, 32'h0, status, value, lost, 1'b1);
    if (lost || !(status == STATUS_DONE || status == STATUS_ABORTED)
        || (status == STATUS_DONE && value !== 32'h4352_4431)) begin
      fail($sformatf("first access after power-up: status %0d%s, ID %h", status, lost ? " (frame lost)" : "", value));
    end
    configure();
    wait_links();
    start_traffic();
    wait_traffic(max_cycles);
    if (finished) begin
      return;
    end

    // ring alone
    ring_reset_pulse(4);
    ring_access(1'b0, 0, REG_WINDOW_BASE, 32'h0, status, value, lost, 1'b1);
    if (lost || status != STATUS_DONE || value !== 32'(window_base)) begin
      fail($sformatf("first access after a minimum ring reset: status %0d, WINDOW_BASE %h", status, value));
    end
    final_checks(1'b1);

    // core alone, the ring sees aborts meanwhile
    fork
      core_reset_pulse(64);
      begin
        repeat (2) begin
          core_edge();
        end
        ring_access(1'b0, 0, REG_CTRL, 32'h0, status, value, lost);
        if (lost || status != STATUS_ABORTED) begin
          fail($sformatf("ring read during a minimum core reset ended with status %0d", status));
        end
      end
    join
    wait_links();
    ring_expect(0, REG_CTRL, 32'h0, "CTRL after a minimum core reset");
    ring_expect(1, REG_RECORDS, 32'h0, "slice 0 RECORDS after a minimum core reset");
    configure();
    wait_initial_credits();

    // both together
    fork
      core_reset_pulse(64);
      ring_reset_pulse(4);
    join
    ring_access(1'b0, 0, REG_ID, 32'h0, status, value, lost, 1'b1);
    if (lost || !(status == STATUS_DONE || status == STATUS_ABORTED)) begin
      fail($sformatf("first access after both minimum resets: status %0d", status));
    end
    wait_links();
    ring_expect(0, REG_WINDOW_BASE, 32'h0, "WINDOW_BASE after both resets");
    configure();
    wait_initial_credits();
  endtask

  // every data stream of a used slice gets its whole region back after a link start
  task automatic wait_initial_credits();
    int missing;
    for (int waited = 0; waited < 4000; waited++) begin
      core_edge();
      missing = 0;
      for (int stream = 0; stream < stream_count; stream++) begin
        if (stream != REFERENCE_STREAM && !stream_reserved(stream) && enable_mask[stream / 16]
            && credits[stream] != initial_credits[stream]) begin
          missing++;
        end
      end
      if (missing == 0) begin
        return;
      end
    end
    fail($sformatf("initial credits of %0d streams missing 4000 cycles after the link start", missing));
  endtask

  // resets swept over the cycles of a write into the core domain
  task automatic sweep_once(input int kind, input real offset_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int status;
    bit lost;
    old_value = 32'h005a_5a5a;
    new_value = 32'h00a5_a5a5;
    ring_write(0, REG_WINDOW_BASE, old_value);
    fork
      ring_access(1'b1, 0, REG_WINDOW_BASE, new_value, status, value, lost);
      begin
        @(frame_start);
        #(offset_ns);
        if (kind != 1) begin
          ring_reset_assert();
        end
        if (kind != 0) begin
          core_reset_assert();
        end
        fork
          if (kind != 1) begin
            repeat (4) begin
              ring_edge();
            end
            ring_rst_n <= 1'b1;
            repeat (2) begin
              ring_edge();
            end
          end
          if (kind != 0) begin
            repeat (64) begin
              core_edge();
            end
            #(period_ns * 0.3);
            core_rst_n = 1'b1;
          end
        join
      end
    join

    // the write ends whole or not at all
    if (kind == 1 && (lost || !(status == STATUS_DONE || status == STATUS_ABORTED))) begin
      fail($sformatf("write met by a core reset %.3f ns after its first flit: status %0d%s", offset_ns, status,
                     lost ? ", frame lost" : ""));
    end
    if (kind != 1 && !lost && !(status == STATUS_DONE || status == STATUS_ABORTED)) begin
      fail($sformatf("write met by a ring reset %.3f ns after its first flit returned status %0d", offset_ns, status));
    end
    if (kind == 0) begin
      bit write_done;
      write_done = !lost && status == STATUS_DONE;
      ring_access(1'b0, 0, REG_WINDOW_BASE, 32'h0, status, value, lost, 1'b1);
      if (lost || status != STATUS_DONE || !(value === old_value || value === new_value)
          || (write_done && value !== new_value)) begin
        fail($sformatf("ring reset %.3f ns after the first flit: WINDOW_BASE %h (old %h, new %h), status %0d%s",
                       offset_ns, value, old_value, new_value, status, lost ? ", lost" : ""));
      end
    end else begin
      wait_core_ready();
      ring_expect(0, REG_WINDOW_BASE, 32'h0, $sformatf("WINDOW_BASE after a %s reset %.3f ns after the first flit",
                                                        kind == 1 ? "core" : "double", offset_ns));
    end
  endtask

  // retries until the core domain answers again
  task automatic wait_core_ready();
    int status;
    bit lost;
    logic [31:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b0, 0, REG_ID, 32'h0, status, value, lost);
      if (!lost && status == STATUS_DONE) begin
        return;
      end
      if (lost || status != STATUS_ABORTED) begin
        fail($sformatf("ring read after a core reset: status %0d%s", status, lost ? ", lost" : ""));
        return;
      end
    end
    fail("core domain never answered after its reset");
  endtask

  task automatic run_reset_sweep();
    power_up();
    ring_expect(0, REG_ID, 32'h4352_4431, "ID");
    for (int step = 0; step < sweep_ring_steps && !finished; step++) begin
      sweep_once(0, ring_period_ns * real'(step) + ring_period_ns - 0.1);
      if (step < 4) begin
        sweep_once(0, ring_period_ns * real'(step) + 0.1);
      end
    end
    for (int step = 0; step < sweep_core_steps && !finished; step++) begin
      sweep_once(1, 2.0 * ring_period_ns + period_ns * real'(step) + 0.05);
    end
    for (int step = 0; step < sweep_ring_steps - 2 && !finished; step++) begin
      sweep_once(2, ring_period_ns * real'(step) + 0.3);
    end
    overlap_sweep();
  endtask

  // ring reset late in a minimum core reset

  // The ring reset clears the request toggle three ring edges after its pin falls, so the core sees that
  // change about 30 ns after the ring pin. The sweep moves the core reset against a fixed ring reset, so that
  // the change lands in every one of the core reset's last cycles and in the first cycles after it. The core
  // reset starts later at each step, against the drift of the core edges toward earlier ring phases, because
  // a sweep with the drift can step over the one alignment that matters.
  task automatic overlap_once(input real lead_ns, input bit even);
    real core_fall;
    real ring_fall;
    logic [31:0] value;
    int status;
    bit lost;

    // the read that ended the last step is the one access since the ring reset
    if (even) begin
      ring_write(0, REG_CTRL, 32'h0);
    end

    ring_edge();
    fork
      begin
        #(4.0 * ring_period_ns - lead_ns);
        core_reset_pulse(64);
      end
      begin
        @(negedge core_rst_n);
        core_fall = $realtime;
      end
      begin
        #(3.0 * ring_period_ns);
        ring_reset_pulse(4);
      end
      begin
        @(negedge ring_rst_n);
        ring_fall = $realtime;
      end
    join

    // the ring answers again once the core is out of reset
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_access(1'b0, 0, REG_ID, 32'h0, status, value, lost);
      if (lost || status != STATUS_ABORTED) begin
        break;
      end
    end
    if (lost || status != STATUS_DONE || value !== 32'h4352_4431) begin
      string accesses;
      accesses = "odd";
      if (even) begin
        accesses = "even";
      end
      fail($sformatf("ring reset %.3f ns after a minimum core reset began, %s accesses before: ID read status %0d%s",
                     ring_fall - core_fall, accesses, status, lost ? ", no frame" : ""));
    end
  endtask

  task automatic overlap_sweep();
    int steps;
    steps = 21;
    void'($value$plusargs("overlap_steps=%d", steps));
    ring_reset_pulse(4);
    ring_expect(0, REG_ID, 32'h4352_4431, "ID after a ring reset");
    for (int step = 0; step < steps && !finished; step++) begin
      overlap_once(33.0 - 0.55 * real'(step), 1'b0);
      if (step % 7 == 3) begin
        overlap_once(33.0 - 0.55 * real'(step), 1'b1);
      end
    end
  endtask

  // long-span phase. After the run's own traffic, a core reset and a second case (+span_case) whose container
  // slices read across nearly the whole window each, so the window has to move under every one of them. A read
  // record is offered only once all its bases are built, and the later reads of its container slice start no
  // lower, so from then on its slice may no longer request a word below the record's alignment position.
  string span_case;
  bit span_probe = 1'b0;
  int span_probe_lowest;
  int span_probe_highest;
  int span_read_word [SLICES][MAX_HEADERS];

  // window word of every read record of each slice, in order
  task automatic span_read_words();
    int reads;
    bit at_header;
    for (int slice = 0; slice < slice_count; slice++) begin
      reads = 0;
      at_header = 1'b1;
      for (int line = 0; line < slice_record_lines[slice]; line++) begin
        logic [159:0] record;
        record = records[slice_lines[slice][line]];
        if (at_header && record[127:120] == 8'd1 && reads < MAX_HEADERS) begin
          span_read_word[slice][reads] = window_word(record[95:64]);
          reads++;
        end
        at_header = record[144];
      end
    end
  endtask

  task automatic span_low_bound(output int lowest);
    int newest_seen;
    newest_seen = newest_header_start(cycle - LOW_LAG);
    lowest = 32'h7fff_ffff;
    for (int slice = 0; slice < slice_count; slice++) begin
      int done;
      int least;
      if (!enable_mask[slice]) begin
        continue;
      end
      done = rx_container[slice];
      least = newest_seen;
      if (done < sent_count[slice]) begin
        int busy;
        busy = sent_start[slice][done];

        // newest read record of the container slice taken long enough ago
        for (int index = header_count[slice] - 1; index >= 0; index--) begin
          if (header_container[slice][index] != done) begin
            break;
          end
          if (header_cycle[slice][index] <= cycle - LOW_LAG) begin
            if (span_read_word[slice][index] > busy) begin
              busy = span_read_word[slice][index];
            end
            break;
          end
        end
        if (busy < least) begin
          least = busy;
        end

        // finished, with the next header waiting
        if (done + 1 < sent_count[slice] && sent_start[slice][done + 1] < least) begin
          least = sent_start[slice][done + 1];
        end
      end
      if (least < lowest) begin
        lowest = least;
      end
    end
  endtask

  initial begin
    forever begin
      core_edge();
      if (span_probe) begin
        int lowest;
        int highest;
        int unused;
        span_low_bound(lowest);
        low_bounds(unused, highest);
        if (lowest < span_probe_lowest) begin
          span_probe_lowest = lowest;
        end
        if (highest > span_probe_highest) begin
          span_probe_highest = highest;
        end
      end
    end
  end

  task automatic poll_long_span();
    logic [31:0] value;
    int polls;
    int raised;
    int greatest;
    polls = 0;
    raised = 0;
    greatest = 0;
    while (!traffic_done && !finished) begin
      span_probe_lowest = 32'h7fff_ffff;
      span_probe_highest = 0;
      span_probe = 1'b1;
      ring_read(0, REG_WINDOW_LOW, value);
      span_probe = 1'b0;
      if ($isunknown(value)) begin
        return;
      end
      polls++;
      if (int'(value) < span_probe_lowest || int'(value) > span_probe_highest) begin
        fail($sformatf("long span: WINDOW_LOW reads %0d, outside %0d to %0d", value, span_probe_lowest,
                       span_probe_highest));
      end
      raised += int'(header_sent_start.size() > 0 && span_probe_lowest > header_sent_start[0]
                     && span_probe_lowest != 32'h7fff_ffff);
      if (int'(value) > greatest) begin
        greatest = int'(value);
      end
    end
    $display("long span: WINDOW_LOW read %0d times, %0d of them with a lower bound above the first start, greatest %0d",
             polls, raised, greatest);
    if (!finished && raised == 0) begin
      fail("long span: no WINDOW_LOW read had a lower bound above the first container slice's start");
    end
  endtask

  task automatic run_long_span();
    longint start;
    dma_go = 1'b0;
    core_reset_pulse(core_reset_cycles);
    case_name = span_case;
    load_case();
    if (finished) begin
      return;
    end
    span_read_words();
    wait_links();
    configure();
    start = cycle;
    start_traffic();
    traffic_done = 1'b0;
    fork
      begin
        wait_traffic(max_cycles);
        traffic_done = 1'b1;
      end
      poll_long_span();
    join
    if (finished) begin
      return;
    end
    $display("long span: case %s took %0d core cycles, its reference written after %0d", case_name, cycle - start,
             reference_closed_cycle - start);

    // counters expected at 0 are read in the run's own traffic
    every_counter = 1'b0;
    final_checks(1'b1);
  endtask

  // reference window phases: cases named by +more_cases, comma separated, each after a core reset. With params
  // line 7 bit 17 a data beat waits until every reference beat ahead of its container slice's header in beats.hex
  // has been sent and the reference has been quiet for 64 cycles. With bit 18 every beat of a container slice,
  // its header included, waits until its slice has returned the trailers of all its earlier container slices.
  // Bits 31:24 give the read records after which the egress is held until the reference stops
  localparam int REFERENCE_STOP = 1000;

  bit data_after_reference;
  bit beats_after_trailers;
  int reference_ahead [MAX_BEATS];
  int earlier_containers [MAX_BEATS];
  int egress_hold_after;
  bit egress_holding;
  bit egress_hold_done;
  longint reference_moved_cycle;
  int reference_sent_seen;

  task automatic count_reference_ahead();
    int sent;
    int at_header [SLICES];
    int headers [SLICES];
    sent = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      at_header[slice] = 0;
      headers[slice] = 0;
    end
    for (int index = 0; index < beat_count; index++) begin
      int stream;
      stream = beat_stream(index);
      if (stream == REFERENCE_STREAM) begin
        sent++;
      end else if (!stream_reserved(stream)) begin
        if (stream % 16 == 0 && beat_flags(index)[0]) begin
          at_header[stream / 16] = sent;
          headers[stream / 16]++;
        end
        reference_ahead[index] = at_header[stream / 16];
        earlier_containers[index] = headers[stream / 16] - 1;
      end
    end
  endtask

  function automatic bit data_held(input int stream);
    int index;
    index = stream_cursor[stream];
    if (index < 0) begin
      return 1'b0;
    end
    if (beats_after_trailers && rx_container[stream / 16] < earlier_containers[index]) begin
      return 1'b1;
    end
    if (!data_after_reference || stream % 16 == 0) begin
      return 1'b0;
    end
    return stream_sent[REFERENCE_STREAM] < reference_ahead[index] || cycle - reference_moved_cycle < 64;
  endfunction

  task automatic egress_hold_update();
    int read_records;
    if (stream_sent[REFERENCE_STREAM] != reference_sent_seen) begin
      reference_sent_seen = stream_sent[REFERENCE_STREAM];
      reference_moved_cycle = cycle;
    end
    if (egress_hold_after == 0 || egress_hold_done) begin
      return;
    end
    if (!egress_holding) begin
      read_records = 0;
      for (int slice = 0; slice < slice_count; slice++) begin
        read_records += header_count[slice];
      end
      if (read_records >= egress_hold_after) begin
        egress_holding = 1'b1;
        $display("egress held at core cycle %0d after %0d read records, %0d reference words sent", cycle,
                 read_records, reference_words_closed);
      end
      return;
    end
    if (reference_closed_cycle >= 0 || cycle - reference_moved_cycle >= REFERENCE_STOP) begin
      egress_holding = 1'b0;
      egress_hold_done = 1'b1;
      $display("egress released at core cycle %0d, %0d of %0d reference words sent", cycle, reference_words_closed,
               word_count);
    end
  endtask

  task automatic run_more_case();
    longint start;
    dma_go = 1'b0;
    core_reset_pulse(core_reset_cycles);
    load_case();
    if (finished) begin
      return;
    end
    data_after_reference = params[7][17];
    beats_after_trailers = params[7][18];
    count_reference_ahead();
    egress_hold_after = int'(params[7][31:24]);
    egress_holding = 1'b0;
    egress_hold_done = 1'b0;
    wait_links();
    configure();
    start = cycle;
    start_traffic();
    wait_traffic(max_cycles);
    if (finished) begin
      return;
    end
    if (egress_hold_after > 0 && !egress_hold_done) begin
      fail($sformatf("case %s: the egress hold after %0d read records never ended", case_name, egress_hold_after));
    end
    $display("case %s took %0d core cycles", case_name, cycle - start);
    final_checks(1'b1);
    data_after_reference = 1'b0;
    beats_after_trailers = 1'b0;
    egress_hold_after = 0;
  endtask

  task automatic run_more_cases();
    string names;
    int first;
    names = "";
    void'($value$plusargs("more_cases=%s", names));
    first = 0;
    for (int index = 0; index <= names.len() && !finished; index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (index > first) begin
          case_name = names.substr(first, index - 1);
          run_more_case();
        end
        first = index + 1;
      end
    end
  endtask

  task automatic run_bench();
    finished = 1'b0;
    error_count = 0;
    cycle = 0;
    ring_cycle = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_stream = '0;
    ing_sob = 1'b0;
    ing_eob = 1'b0;
    ing_link_ack = 1'b0;
    egr_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    dma_go = 1'b0;
    dma_ack = 1'b0;
    ack_wait = 0;
    ack_edge = -1;
    core_low_edges = 0;
    core_seen_reset = 1'b0;
    core_release_edge = 0;
    link_up_prev = 1'b0;
    egr_link_prev = 1'b0;
    ring_low_edges = 0;
    ring_flit_count = 0;
    ring_outstanding = 1'b0;
    ring_reset_epoch = 0;
    ring_reset_edge = 0;
    ready_left = 0;
    ready_level = 1'b0;
    discarded_beats = 0;
    link_falls = 0;
    low_probe = 1'b0;
    last_progress = 0;
    read_options();
    compute_credits();
    forget_credits();
    if (test_name != "reset_sweep" || case_name.len() > 0) begin
      load_case();
    end else begin
      beat_count = 0;
      record_count = 0;
    end
    dma_restart();
    receiver_restart();
    if (finished) begin
      return;
    end
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "contention": run_contention();
      "window": run_window();
      "crc": run_crc();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      default: run_traffic(1'b1);
    endcase
    span_case = "";
    void'($value$plusargs("span_case=%s", span_case));
    if (!finished && span_case.len() > 0) begin
      run_long_span();
    end
    run_more_cases();
    if (!finished) begin
      $display("%0d core cycles, %0d ring cycles, %0d beats sent on reserved streams", cycle, ring_cycle, reserved_sent);
      finish_run();
    end
  endtask

  initial begin
    run_bench();
  end

  // credit order over the streams with initial credits pending
  // when a beat leaves its buffer is not seen at the ports, so a sent beat's credit never counts as pending
  int order_pending [STREAMS];
  int order_last;
  bit order_armed;
  int order_credits;
  int order_skips;

  task automatic credit_order_start();
    for (int stream = 0; stream < stream_count; stream++) begin
      order_pending[stream] = stream_reserved(stream) ? 0 : initial_credits[stream];
    end
    order_last = -1;
    order_armed = 1'b1;
  endtask

  task automatic credit_order_grant(input int stream);
    int passed;
    passed = -1;
    if (order_last >= 0) begin
      for (int step = 1; step < STREAMS; step++) begin
        int other;
        other = (order_last + step) % STREAMS;
        if (other == stream) begin
          break;
        end
        if (passed < 0 && order_pending[other] > 0) begin
          passed = other;
        end
      end
    end
    if (passed >= 0) begin
      order_skips++;
      fail($sformatf("credit for stream %0d after stream %0d passes stream %0d, which has %0d initial credits pending",
                     stream, order_last, passed, order_pending[passed]));
    end
    if (order_pending[stream] > 0) begin
      order_pending[stream]--;
    end
    order_last = stream;
    order_credits++;
  endtask

  initial begin
    order_armed = 1'b0;
    order_credits = 0;
    order_skips = 0;
    forever begin
      core_edge();
      if (ing_link_up !== 1'b1) begin
        order_armed = 1'b0;
        continue;
      end
      if (!order_armed && ing_link_ack === 1'b1) begin
        credit_order_start();
      end
      if (order_armed && ing_credit_valid === 1'b1) begin
        credit_order_grant(int'(ing_credit_stream));
      end
    end
  end

  final begin
    $display("credit order: %0d credits judged against the round robin, %0d passed a pending stream", order_credits,
             order_skips);
  end

endmodule

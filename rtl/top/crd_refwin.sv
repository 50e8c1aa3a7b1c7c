module crd_refwin (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ref_valid,
  input  logic [127:0]       ref_data,
  input  logic               ref_sob,
  input  logic               ref_eob,
  input  logic               ref_crc_bad,
  output logic               ref_credit,

  input  logic               header_valid,
  input  logic [1:0]         header_slice,
  input  logic [23:0]        header_word,
  input  logic [3:0]         ctl_enable,

  input  logic [3:0]         ref_req_valid,
  input  logic [3:0][23:0]   ref_req_word,
  output logic [3:0]         ref_req_credit,
  output logic [3:0]         ref_rsp_valid,
  output logic [3:0][255:0]  ref_rsp_data,
  output logic [3:0]         ref_rsp_bad,
  input  logic [3:0]         ref_low_valid,
  input  logic [3:0][23:0]   ref_low_word,

  output logic [3:0]         top_request_valid,
  output logic [3:0][23:0]   top_request_word,

  output logic [23:0]        window_low,
  output logic [23:0]        window_high
);

  localparam int WINDOW_WORDS = crd_pkg::WINDOW_WORDS;
  localparam int CREDIT_LIMIT = 32;

  // pair beats into words at the write pointer
  logic [23:0]  write_pointer;
  logic         write_phase;
  logic [127:0] first_beat;
  logic         write_now;
  logic [255:0] write_data;
  logic [15:0]  page_bad;
  logic [23:0]  last_word;

  assign write_now = ref_valid & ~ref_eob & write_phase & ~ref_sob;
  assign last_word = write_pointer - 24'd1;

  // pointer, phase, high and page marks move only with a reference beat
  logic pointer_clock;
  logic first_clock;
  logic write_clock;

  crd_clock_gate u_pointer_gate (.clk (clk), .enable (ref_valid | ~rst_n), .test_enable (scan_en), .gated_clk (pointer_clock));
  crd_clock_gate u_first_gate (.clk (clk), .enable (ref_valid & ~ref_eob & ~write_now), .test_enable (scan_en), .gated_clk (first_clock));
  crd_clock_gate u_write_gate (.clk (clk), .enable (write_now), .test_enable (scan_en), .gated_clk (write_clock));

  always_ff @(posedge pointer_clock) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_phase <= 1'b0;
      window_high <= '0;
      page_bad <= '0;
    end else begin
      if (ref_valid && !ref_eob) begin
        write_phase <= ~write_now;
      end
      if (write_now) begin
        write_pointer <= write_pointer + 24'd1;
      end
      // page marks for two window generations, since the page holding low and the page being written share rows
      if (write_now && (write_pointer[7:0] == 8'd0)) begin
        page_bad[write_pointer[11:8]] <= 1'b0;
      end

      // high moves only once the block's crc is known
      if (ref_valid && ref_eob) begin
        window_high <= write_pointer;
        if (ref_crc_bad) begin
          page_bad[last_word[11:8]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge first_clock) begin
    first_beat <= ref_data;
  end

  always_ff @(posedge write_clock) begin
    write_data <= {ref_data, first_beat};
  end

  // window low over the enabled slices
  logic [3:0]        low_valid;
  logic [3:0]        low_valid_last;
  logic [3:0][23:0]  low_word;
  logic [3:0][2:0]   headers_waiting;
  logic [3:0][23:0]  waiting_start;
  logic [23:0]       newest_start;
  logic [3:0][23:0]  slice_low;
  logic [3:0]        slice_counted;
  logic [23:0]       pair_low [2];
  logic [1:0]        pair_counted;
  logic [23:0]       minimum_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= '0;
      low_valid_last <= '0;
    end else begin
      low_valid <= ref_low_valid;
      low_valid_last <= low_valid;
    end
  end

  // the low word is read only under low_valid; ref_low_valid is a register output inside the slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_low
    logic low_clock;

    crd_clock_gate u_low_gate (.clk (clk), .enable (ref_low_valid[slice]), .test_enable (scan_en), .gated_clk (low_clock));

    always_ff @(posedge low_clock) begin
      low_word[slice] <= ref_low_word[slice];
    end
  end

  // a header counts for its slice until the slice starts working on it
  for (genvar slice = 0; slice < 4; slice++) begin : g_header
    logic arrived;
    logic taken;
    logic [7:0][23:0] starts;
    logic [2:0] oldest;
    logic [2:0] newest;
    logic count_clock;

    assign arrived = header_valid && (header_slice == slice);
    assign taken = low_valid[slice] && !low_valid_last[slice] && (headers_waiting[slice] != 3'd0);
    assign newest = oldest + headers_waiting[slice];

    // the starts of the waiting headers in arrival order; the oldest is the lowest
    assign waiting_start[slice] = starts[oldest];

    crd_clock_gate u_count_gate (.clk (clk), .enable (arrived | taken | ~rst_n), .test_enable (scan_en), .gated_clk (count_clock));

    always_ff @(posedge count_clock) begin
      if (!rst_n) begin
        headers_waiting[slice] <= '0;
        oldest <= '0;
      end else begin
        if (arrived && !taken && (headers_waiting[slice] != 3'd7)) begin
          headers_waiting[slice] <= headers_waiting[slice] + 3'd1;
        end else if (taken && !arrived) begin
          headers_waiting[slice] <= headers_waiting[slice] - 3'd1;
        end

        if (taken) begin
          oldest <= oldest + 3'd1;
        end
      end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_start
      logic start_clock;

      crd_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (arrived && (taken || (headers_waiting[slice] != 3'd7)) && (newest == 3'(entry))),
        .test_enable (scan_en),
        .gated_clk   (start_clock)
      );

      always_ff @(posedge start_clock) begin
        starts[entry] <= header_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_counted <= '0;
    end else begin
      slice_counted <= ctl_enable;
    end
  end

  logic newest_clock;

  crd_clock_gate u_newest_gate (.clk (clk), .enable (header_valid | ~rst_n), .test_enable (scan_en), .gated_clk (newest_clock));

  always_ff @(posedge newest_clock) begin
    if (!rst_n) begin
      newest_start <= '0;
    end else begin
      newest_start <= header_word;
    end
  end

  // read only under slice_counted, which is ctl_enable one cycle later
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_low
    logic        slice_low_clock;
    logic        waiting;
    logic        held_valid;
    logic [23:0] held_start;
    logic        held_below;
    logic        held_clock;

    assign waiting = headers_waiting[slice] != 3'd0;

    // oldest waiting start for a busy slice, registered to keep the entry select out of the compare. It follows
    // a cycle late, so after a take it briefly holds the taken header's start, never above the next one
    crd_clock_gate u_held_gate (.clk (clk), .enable (waiting), .test_enable (scan_en), .gated_clk (held_clock));

    always_ff @(posedge held_clock) begin
      held_start <= waiting_start[slice];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= waiting;
      end
    end

    assign held_below = held_valid && (held_start < low_word[slice]);

    crd_clock_gate u_slice_low_gate (.clk (clk), .enable (ctl_enable[slice]), .test_enable (scan_en), .gated_clk (slice_low_clock));

    always_ff @(posedge slice_low_clock) begin
      if (low_valid[slice] && !held_below) begin
        slice_low[slice] <= low_word[slice];
      end else if (low_valid[slice]) begin
        slice_low[slice] <= held_start;
      end else if (waiting) begin
        slice_low[slice] <= waiting_start[slice];
      end else begin
        slice_low[slice] <= newest_start;
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [23:0] first_low;
      logic [23:0] second_low;
      first_low = slice_counted[2 * pair] ? slice_low[2 * pair] : '1;
      second_low = slice_counted[2 * pair + 1] ? slice_low[2 * pair + 1] : '1;
      pair_low[pair] = (first_low < second_low) ? first_low : second_low;
    end
    pair_counted[0] = slice_counted[0] | slice_counted[1];
    pair_counted[1] = slice_counted[2] | slice_counted[3];
    minimum_low = (pair_low[0] < pair_low[1]) ? pair_low[0] : pair_low[1];

    // a busy slice's low word can lie above the start of a header not yet sent. Headers come in position
    // order, so low stays at or below the newest start and every later header keeps its words
    if ((newest_start < pair_low[0]) && (newest_start < pair_low[1])) begin
      minimum_low = newest_start;
    end
  end

  // with no slice enabled the low stays where it was
  logic window_low_clock;

  crd_clock_gate u_window_low_gate (.clk (clk), .enable ((|pair_counted) | ~rst_n), .test_enable (scan_en), .gated_clk (window_low_clock));

  always_ff @(posedge window_low_clock) begin
    if (!rst_n) begin
      window_low <= '0;
    end else begin
      window_low <= minimum_low;
    end
  end

  // reference credits, counted in beats: granted beats still to come are held
  // against the space of the window above the write pointer. One beat of slack
  // lets the crc beat of a block that fills the window through, and a data beat
  // that takes it instead only waits as the first half of a word, unwritten.
  logic [25:0] space_limit;
  logic [25:0] space_taken;
  logic [5:0]  outstanding;
  logic        grant;

  assign grant = (outstanding < 6'(CREDIT_LIMIT)) && (space_taken <= space_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_limit <= 26'(2 * WINDOW_WORDS);
      space_taken <= '0;
      outstanding <= '0;
      ref_credit <= 1'b0;
    end else begin
      space_limit <= {1'b0, window_low, 1'b0} + 26'(2 * WINDOW_WORDS);
      if (grant && !(ref_valid && ref_eob)) begin
        space_taken <= space_taken + 26'd1;
      end else if (!grant && ref_valid && ref_eob) begin
        space_taken <= space_taken - 26'd1;
      end
      outstanding <= outstanding + 6'(grant) - 6'(ref_valid);
      ref_credit <= grant;
    end
  end

  // top request registers at the slice ports, then the waiting requests with
  // the oldest in entry 0; an empty queue lets the request register arbitrate
  logic [3:0]            request_valid;
  logic [3:0][23:0]      request_word;
  logic [3:0][3:0][23:0] queue_word;
  logic [3:0][2:0]       queue_count;
  logic [3:0]            queue_pop;
  logic [3:0]            head_valid;
  logic [3:0][23:0]      head_word;
  logic [3:0]            head_ready;
  logic [7:0][3:0]       bank_request;
  logic [7:0][3:0]       bank_grant;
  logic [3:0][7:0]       head_row;
  logic [3:0]            head_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= ref_req_valid;
    end
  end

  // read only under request_valid, here and in the latency monitor
  for (genvar slice = 0; slice < 4; slice++) begin : g_request
    logic request_clock;

    crd_clock_gate u_request_gate (.clk (clk), .enable (ref_req_valid[slice]), .test_enable (scan_en), .gated_clk (request_clock));

    always_ff @(posedge request_clock) begin
      request_word[slice] <= ref_req_word[slice];
    end
  end

  assign top_request_valid = request_valid;
  assign top_request_word = request_word;

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic       queue_empty;
    logic       push;
    logic [2:0] push_entry;

    assign queue_empty = queue_count[slice] == 3'd0;
    assign head_valid[slice] = ~queue_empty | request_valid[slice];
    assign head_word[slice] = queue_empty ? request_word[slice] : queue_word[slice][0];
    assign head_ready[slice] = head_valid[slice] && (head_word[slice] < window_high);
    assign head_row[slice] = head_word[slice][10:3];
    assign head_bad[slice] = page_bad[head_word[slice][11:8]];
    assign push = request_valid[slice] && !(queue_empty && queue_pop[slice]);
    assign push_entry = queue_count[slice] - 3'(queue_pop[slice]);

    always_comb begin
      queue_pop[slice] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        queue_pop[slice] = queue_pop[slice] | bank_grant[bank][slice];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[slice] <= '0;
        ref_req_credit[slice] <= 1'b0;
      end else begin
        queue_count[slice] <= queue_count[slice] + 3'(push) - 3'(queue_pop[slice] && !queue_empty);
        ref_req_credit[slice] <= queue_pop[slice];
      end
    end

    // a push or a pop needs a head, and the pop itself comes too late for a gate
    logic queue_clock;

    crd_clock_gate u_queue_gate (.clk (clk), .enable (head_valid[slice]), .test_enable (scan_en), .gated_clk (queue_clock));

    always_ff @(posedge queue_clock) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (push && (push_entry == 3'(entry))) begin
          queue_word[slice][entry] <= request_word[slice];
        end else if (queue_pop[slice] && entry < 3) begin
          queue_word[slice][entry] <= queue_word[slice][entry + 1];
        end
      end
    end
  end

  // bank array
  logic [7:0]        bank_valid;
  logic [7:0][1:0]   bank_slice;
  logic [7:0]        bank_bad;
  logic [7:0][255:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar slice = 0; slice < 4; slice++) begin : g_request
      assign bank_request[bank][slice] = head_ready[slice] && (head_word[slice][2:0] == bank);
    end

    crd_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_request  (bank_request[bank]),
      .read_row      (head_row),
      .read_bad      (head_bad),
      .read_grant    (bank_grant[bank]),
      .write_request (write_now && (write_pointer[2:0] == bank)),
      .write_row     (write_pointer[10:3]),
      .write_data    (write_data),
      .out_valid     (bank_valid[bank]),
      .out_slice     (bank_slice[bank]),
      .out_bad       (bank_bad[bank]),
      .out_data      (bank_data[bank])
    );
  end

  crd_xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bank_valid (bank_valid),
    .bank_slice (bank_slice),
    .bank_bad   (bank_bad),
    .bank_data  (bank_data),
    .rsp_valid  (ref_rsp_valid),
    .rsp_bad    (ref_rsp_bad),
    .rsp_data   (ref_rsp_data)
  );

endmodule

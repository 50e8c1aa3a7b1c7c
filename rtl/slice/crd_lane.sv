module crd_lane #(
  parameter int LANE = 0,
  parameter int LANES = crd_pkg::SLICE_LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fifo_write_valid,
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
  input  logic [3:0]        unpack_series,
  input  logic              unpack_pop,
  input  logic              unpack_skip,
  output logic [7:0]        unpack_byte,
  output logic              unpack_byte_valid,
  output logic              unpack_exhausted,
  input  logic              table_write,
  input  logic              table_read,
  input  logic [5:0]        table_row,
  input  logic [767:0]      table_data,
  input  logic              readback_force,
  input  logic [5:0]        readback_field,
  output logic [11:0]       readback_data,
  input  logic              context_write,
  input  logic [3:0]        context_series,
  input  logic              context_order1,
  input  logic              context_wide,
  input  logic              context_failed,
  input  logic [5:0]        context_row_base,
  input  logic [2:0][12:0]  context_bounds,
  input  logic [31:0]       context_stream_bytes,
  input  logic [31:0]       context_raw_size,
  input  logic [3:0][31:0]  context_states,
  input  logic              map_write,
  input  logic [7:0]        map_byte,
  input  logic              decode_run,
  input  logic              abort,
  input  logic              offer,
  input  logic              next_block,
  output logic [13:0]       block_done,
  output logic [13:0]       block_crc_bad,
  output logic [13:0]       block_dropped,
  output logic [13:0]       symbol_valid,
  output logic [13:0][7:0]  symbol_data,
  output logic [13:0]       symbol_error,
  input  logic [13:0]       symbol_ready
);

  localparam int REGION = crd_pkg::region_words(LANE, LANES);

  function automatic bit on_lane(input int series);
    return crd_pkg::lane_of_series(series, LANES) == LANE;
  endfunction

  function automatic bit decoded(input int series);
    return on_lane(series) && (series != 0);
  endfunction

  // reads at codes 14 and 15, which name no series, take series 13
  function automatic logic [3:0] bounded(input logic [3:0] series);
    return (series < 4'd14) ? series : 4'd13;
  endfunction

  // round robin order: with last granted, AHEAD[last][s] marks the streams
  // or series served before s in the next round
  function automatic logic [13:0][13:0][13:0] ahead_table();
    for (int last = 0; last < 14; last++) begin
      for (int s = 0; s < 14; s++) begin
        for (int t = 0; t < 14; t++) begin
          ahead_table[last][s][t] = ((t - last + 13) % 14) < ((s - last + 13) % 14);
        end
      end
    end
  endfunction

  localparam logic [13:0][13:0][13:0] AHEAD = ahead_table();

  // stream readers
  logic [13:0]        fetch_request;
  logic [13:0][6:0]   fetch_address;
  logic [13:0]        fetch_grant;
  logic [13:0][1:0]   pop_count;
  logic [13:0][1:0]   pop_bound;
  logic [13:0]        drain;
  logic [13:0][7:0]   first_byte;
  logic [13:0][7:0]   second_byte;
  logic [13:0][5:0]   byte_count;
  logic [13:0][5:0]   supply_next;
  logic [13:0]        exhausted;
  logic [13:0]        skip_seen;
  logic [13:0]        finished;
  logic [13:0][1:0]   renormalize_pop;
  logic [63:0]        fifo_read_data;

  for (genvar s = 0; s < 14; s++) begin : g_stream
    if (on_lane(s)) begin : g_on
      crd_lane_stream #(
        .REGION_BASE  (crd_pkg::slot_of_series(s, LANES) * REGION),
        .REGION_WORDS (REGION)
      ) u_stream (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .word_write    (fifo_write_valid && (fifo_write_series == 4'(s))),
        .word_address  (fifo_write_address),
        .word_last     (fifo_write_last),
        .word_crc_bad  (fifo_write_crc_bad),
        .mark_valid    (mark_valid && (mark_series == 4'(s))),
        .mark_last     (mark_last),
        .mark_dropped  (mark_dropped),
        .write_words   (stream_write_words[s]),
        .read_words    (stream_read_words[s]),
        .fetch_request (fetch_request[s]),
        .fetch_address (fetch_address[s]),
        .fetch_grant   (fetch_grant[s]),
        .fetch_data    (fifo_read_data),
        .pop_count     (pop_count[s]),
        .pop_bound     (pop_bound[s]),
        .drain         (drain[s]),
        .next_block    (next_block),
        .first_byte    (first_byte[s]),
        .second_byte   (second_byte[s]),
        .byte_count    (byte_count[s]),
        .supply_next   (supply_next[s]),
        .exhausted     (exhausted[s]),
        .block_done    (block_done[s]),
        .block_crc_bad (block_crc_bad[s]),
        .block_dropped (block_dropped[s])
      );

      always_ff @(posedge clk) begin
        if (!rst_n || next_block) begin
          skip_seen[s] <= 1'b0;
        end else if (unpack_skip && (unpack_series == 4'(s))) begin
          skip_seen[s] <= 1'b1;
        end
      end

      assign pop_count[s] = (unpack_pop && (unpack_series == 4'(s))) ? 2'd1 : renormalize_pop[s];
      assign pop_bound[s] = (p5_valid && (p5_series == 4'(s))) ? 2'd2 : 2'((unpack_pop && (unpack_series == 4'(s))));
      assign drain[s] = abort || skip_seen[s] || finished[s];
    end else begin : g_off
      assign stream_read_words[s] = 8'd0;
      assign fetch_request[s] = 1'b0;
      assign fetch_address[s] = 7'd0;
      assign pop_count[s] = 2'd0;
      assign pop_bound[s] = 2'd0;
      assign drain[s] = 1'b0;
      assign first_byte[s] = 8'd0;
      assign second_byte[s] = 8'd0;
      assign byte_count[s] = 6'd0;
      assign supply_next[s] = 6'd0;
      assign exhausted[s] = 1'b0;
      assign block_done[s] = 1'b0;
      assign block_crc_bad[s] = 1'b0;
      assign block_dropped[s] = 1'b0;
      assign skip_seen[s] = 1'b0;
    end
  end

  // fifo read port, round robin over the streams
  // the order of the next round is registered, so a grant is one level
  // behind the requests, and it selects the address without an encoder
  logic [13:0][13:0] fetch_ahead;
  logic              fetch_any;
  logic [6:0]        fetch_read_address;
  logic              fetch_order_clock;

  assign fetch_any = |fetch_request;

  always_comb begin
    fetch_read_address = 7'd0;
    for (int s = 0; s < 14; s++) begin
      fetch_grant[s] = fetch_request[s] && ((fetch_request & fetch_ahead[s]) == 14'd0);
      fetch_read_address = fetch_read_address | ({7{fetch_grant[s]}} & fetch_address[s]);
    end
  end

  // any request is granted, so the order moves in exactly the cycles with a request
  crd_clock_gate u_fetch_order_gate (
    .clk         (clk),
    .enable      (fetch_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_order_clock)
  );

  always_ff @(posedge fetch_order_clock) begin
    if (!rst_n) begin
      fetch_ahead <= AHEAD[0];
    end else begin
      for (int s = 0; s < 14; s++) begin
        if (fetch_grant[s]) begin
          fetch_ahead <= AHEAD[s];
        end
      end
    end
  end

  crd_fifo_ram u_fifo (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (fifo_write_valid),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_enable   (fetch_any),
    .read_address  (fetch_read_address),
    .read_data     (fifo_read_data)
  );

  assign unpack_byte = first_byte[bounded(unpack_series)];
  assign unpack_byte_valid = (byte_count[bounded(unpack_series)] != 6'd0);
  assign unpack_exhausted = exhausted[bounded(unpack_series)] && (byte_count[bounded(unpack_series)] == 6'd0);

  // series contexts
  logic [13:0]             loaded;
  logic [13:0]             failed;
  logic [13:0]             wide;
  logic [13:0][2:0][12:0]  bounds;
  logic [13:0]             left_none;
  logic [13:0]             left_one;
  logic [13:0][3:0][31:0]  states;
  logic [13:0][1:0]        next_state;
  logic [13:0][1:0]        wide_wait;
  logic [13:0][7:0]        symbol_pick;
  logic [13:0]             buffer_valid;
  logic [13:0][7:0]        buffer_data;
  logic [13:0]             eligible;
  logic [13:0][5:0]        upcoming_row;
  logic [13:0][1:0]        upcoming_wide_row;

  // pipeline registers: p1 table read, p2 compare, p3 select and frequency,
  // p4 multiply, p5 add and renormalize
  logic        issue_valid;
  logic [3:0]  issue_series;
  logic [13:0] issue_grant;
  logic [1:0]  issue_state;

  logic        p1_valid;
  logic [3:0]  p1_series;
  logic [1:0]  p1_state;
  logic [1:0]  p1_wide_row;
  logic        p1_readback;

  logic        p2_valid;
  logic [3:0]  p2_series;
  logic [1:0]  p2_state;
  logic [1:0]  p2_wide_row;
  logic [31:0] p2_x;
  logic [3:0][11:0] p2_target;
  logic [11:0] p2_first_start;
  logic [12:0] p2_row_end;
  logic [767:0] p2_row;
  logic [63:1]  p2_used;

  logic        p3_valid;
  logic [3:0]  p3_series;
  logic [1:0]  p3_state;
  logic [1:0]  p3_wide_row;
  logic [63:0] p3_selected;
  logic [63:0] p3_pick;
  logic [767:0] p3_row;
  logic [63:1] p3_used;
  logic [11:0] p3_first_start;
  logic [12:0] p3_row_end;
  logic [31:0] p3_x;
  logic        p3_no_table;
  logic [5:0]  p3_slot;
  logic [11:0] p3_start;
  logic [12:0] p3_end;

  logic        p4_valid;
  logic [3:0]  p4_series;
  logic [1:0]  p4_state;
  logic [12:0] p4_frequency;
  logic [31:12] p4_x;
  logic [12:0] p4_offset;
  logic [5:0]  p4_slot;
  logic [1:0]  p4_wide_row;
  logic        p4_wide;
  logic        p4_no_table;

  logic        p5_valid;
  logic [3:0]  p5_series;
  logic [1:0]  p5_state;
  logic [22:0] p5_product_high;
  logic [23:0] p5_product_low;
  logic [7:0]  p5_symbol;
  logic        p5_no_table;

  logic [63:0] compare_selected;

  // add and renormalize
  logic [32:0] sum;
  logic [1:0]  byte_need;
  logic [31:0] renormalized;
  logic        p5_live;
  logic        breach;

  assign sum = {p5_product_high, 10'd0} + {{9{p5_product_low[23]}}, p5_product_low};
  assign byte_need = 2'(sum < 33'h0800000) + 2'(sum < 33'h0008000);
  assign p5_live = p5_valid && !failed[bounded(p5_series)] && !abort;

  always_comb begin
    case (byte_need)
      2'd0: renormalized = sum[31:0];
      2'd1: renormalized = {sum[23:0], first_byte[bounded(p5_series)]};
      default: renormalized = {sum[15:0], first_byte[bounded(p5_series)], second_byte[bounded(p5_series)]};
    endcase
  end

  assign breach = p5_no_table
               || (6'(byte_need) > byte_count[bounded(p5_series)])
               || ((byte_need != 2'd0) && left_none[bounded(p5_series)])
               || ((byte_need == 2'd2) && left_one[bounded(p5_series)]);

  for (genvar s = 0; s < 14; s++) begin : g_series
    if (decoded(s)) begin : g_on
      localparam int DEPTH = (s == 13) ? 16 : 8;

      logic       context_load;
      logic       mine_issue;
      logic       mine_p3;
      logic       mine_p5;
      logic       push;
      logic       complete;

      assign context_load = context_write && (context_series == 4'(s));
      assign mine_issue = issue_grant[s];
      assign mine_p3 = p3_valid && (p3_series == 4'(s));
      assign mine_p5 = p5_live && (p5_series == 4'(s));
      assign push = mine_p5 && !breach;

      // the issue stage sees only registered terms: symbols still to issue,
      // buffer room less the symbols in flight, and two bytes for each symbol
      // in flight counting the word that arrives next cycle
      logic       more;
      logic [4:0] room;
      logic       bytes_ok;
      logic       pop;
      logic [2:0] in_flight_next;
      logic       pipe_empty;

      assign pop = symbol_ready[s] && buffer_valid[s] && offer;
      assign in_flight_next = 3'(p1_valid && (p1_series == 4'(s)))
                            + 3'(p2_valid && (p2_series == 4'(s)))
                            + 3'(p3_valid && (p3_series == 4'(s)))
                            + 3'(p4_valid && (p4_series == 4'(s)))
                            + 3'(mine_issue);

      assign eligible[s] = loaded[s] && decode_run && !abort && !failed[s] && more && (room != 5'd0)
                        && (bytes_ok || exhausted[s]) && (wide_wait[s] == 2'd0);

      assign complete = loaded[s] && !more && pipe_empty;
      assign finished[s] = decode_run && (failed[s] || complete);
      // bytes leave the window even on a breach, which ends the series anyway
      assign renormalize_pop[s] = mine_p5 ? byte_need : 2'd0;

      always_ff @(posedge clk) begin
        if (context_load) begin
          room <= 5'(DEPTH);
        end else begin
          room <= room + 5'(pop) - 5'(mine_issue);
        end
        bytes_ok <= (supply_next[s] >= {2'd0, in_flight_next, 1'b0} + 6'd2);
      end

      // no symbol of this series in the pipeline, registered from the
      // stages of the cycle before to keep the count off the fetch path
      always_ff @(posedge clk) begin
        if (!rst_n || next_block) begin
          pipe_empty <= 1'b1;
        end else begin
          pipe_empty <= (in_flight_next == 3'd0);
        end
      end

      logic                 loaded_flag;
      logic                 failed_flag;
      logic                 order1_flag;
      logic                 wide_flag;
      logic [5:0]           base;
      logic [2:0][12:0]     bound_values;
      logic [31:0]          bytes_left;
      logic [31:0]          symbols_left;
      logic [3:0][31:0]     state_values;
      logic [3:0][5:0]      slot_values;
      logic [1:0]           state_index;
      logic [1:0]           wait_count;
      logic [63:0][7:0]     map_entries;

      always_ff @(posedge clk) begin
        if (!rst_n || next_block) begin
          loaded_flag <= 1'b0;
          failed_flag <= 1'b0;
        end else if (context_load) begin
          loaded_flag <= 1'b1;
          failed_flag <= context_failed;
        end else if (mine_p5 && breach) begin
          failed_flag <= 1'b1;
        end
      end

      // context
      logic context_clock;

      crd_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (context_load),
        .test_enable (scan_en),
        .gated_clk   (context_clock)
      );

      always_ff @(posedge context_clock) begin
        order1_flag <= context_order1;
        wide_flag <= context_wide;
        base <= context_row_base;
        bound_values <= context_bounds;
      end

      // symbols to issue; the grant is the last term of the issue, so the
      // gate opens on the series being eligible, which holds every grant
      logic symbols_clock;

      crd_clock_gate u_symbols_gate (
        .clk         (clk),
        .enable      (context_load || eligible[s]),
        .test_enable (scan_en),
        .gated_clk   (symbols_clock)
      );

      always_ff @(posedge symbols_clock) begin
        if (context_load) begin
          more <= (context_raw_size != 32'd0);
          symbols_left <= context_raw_size;
          state_index <= 2'd0;
        end else if (mine_issue) begin
          more <= (symbols_left != 32'd1);
          symbols_left <= symbols_left - 32'd1;
          state_index <= state_index + 2'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (context_load) begin
          // a wide series waits for its registered rows before the first issue
          wait_count <= context_wide ? 2'd2 : 2'd0;
        end else if (mine_issue && wide_flag) begin
          wait_count <= 2'd3;
        end else if (wait_count != 2'd0) begin
          wait_count <= wait_count - 2'd1;
        end
      end

      // compressed bytes left, with both possible next values formed ahead;
      // like the states it moves on a breach too, after which it is not read
      logic        none_flag;
      logic        one_flag;
      logic [31:0] left_less_one;
      logic [31:0] left_less_two;

      assign left_less_one = bytes_left - 32'd1;
      assign left_less_two = bytes_left - 32'd2;

      // byte_need is the late end of the add stage, so the gate opens on the
      // add stage holding this series and byte_need selects inside
      logic left_clock;

      crd_clock_gate u_left_gate (
        .clk         (clk),
        .enable      (context_load || mine_p5),
        .test_enable (scan_en),
        .gated_clk   (left_clock)
      );

      always_ff @(posedge left_clock) begin
        if (context_load) begin
          bytes_left <= context_stream_bytes;
          none_flag <= (context_stream_bytes == 32'd0);
          one_flag <= (context_stream_bytes == 32'd1);
        end else if (byte_need == 2'd1) begin
          bytes_left <= left_less_one;
          none_flag <= (bytes_left == 32'd1);
          one_flag <= (bytes_left == 32'd2);
        end else if (byte_need == 2'd2) begin
          bytes_left <= left_less_two;
          none_flag <= (bytes_left == 32'd2);
          one_flag <= (bytes_left == 32'd3);
        end
      end

      // the enable of a state is taken from the add stage's registers; only
      // the new state itself comes from the sum
      for (genvar k = 0; k < 4; k++) begin : g_state
        logic state_clock;

        crd_clock_gate u_state_gate (
          .clk         (clk),
          .enable      (context_load || (mine_p5 && (p5_state == 2'(k)))),
          .test_enable (scan_en),
          .gated_clk   (state_clock)
        );

        always_ff @(posedge state_clock) begin
          state_values[k] <= context_load ? context_states[k] : renormalized;
        end
      end

      // slots of the order 1 states and the picked symbol, both from the select stage
      logic [7:0] picked;
      logic [7:0] pick_next;
      logic       select_clock;

      crd_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (context_load || mine_p3),
        .test_enable (scan_en),
        .gated_clk   (select_clock)
      );

      always_ff @(posedge select_clock) begin
        for (int k = 0; k < 4; k++) begin
          if (context_load) begin
            slot_values[k] <= 6'd0;
          end else if ((p3_state == 2'(k)) && order1_flag) begin
            slot_values[k] <= p3_slot;
          end
        end
        picked <= pick_next;
      end

      // wide row of every state, registered; a wide series issues at most
      // every fourth cycle, so a state has settled long before its row is read
      logic [3:0][1:0] wide_rows;

      for (genvar k = 0; k < 4; k++) begin : g_wide_row
        always_ff @(posedge clk) begin
          wide_rows[k] <= 2'd0;
          for (int r = 0; r < 3; r++) begin
            if ({1'b0, state_values[k][11:0]} >= bound_values[r]) begin
              wide_rows[k] <= 2'(r + 1);
            end
          end
        end
      end

      // row of the state that issues next, ready a cycle ahead: both
      // candidates are formed, and the issue picks one at the end
      logic [1:0][5:0] candidate_row;
      logic [1:0][1:0] candidate_wide_row;

      for (genvar c = 0; c < 2; c++) begin : g_candidate
        logic [1:0] candidate_state;
        logic [5:0] candidate_offset;

        assign candidate_state = state_index + 2'(c);
        assign candidate_wide_row[c] = wide_rows[candidate_state];

        always_comb begin
          if (order1_flag) begin
            // the slot of the frequency stage is not yet written
            if (mine_p3 && (p3_state == candidate_state)) begin
              candidate_offset = p3_slot;
            end else begin
              candidate_offset = slot_values[candidate_state];
            end
          end else if (wide_flag) begin
            candidate_offset = {4'd0, candidate_wide_row[c]};
          end else begin
            candidate_offset = 6'd0;
          end
        end

        assign candidate_row[c] = base + candidate_offset;
      end

      logic [5:0] next_row;
      logic [1:0] next_wide_row;

      always_ff @(posedge clk) begin
        next_row <= candidate_row[mine_issue];
        next_wide_row <= candidate_wide_row[mine_issue];
      end

      assign upcoming_row[s] = next_row;
      assign upcoming_wide_row[s] = next_wide_row;

      // the map shifts in from the last slot down, behind its own clock gate
      logic map_clock;

      crd_clock_gate u_map_gate (
        .clk         (clk),
        .enable      (map_write && (context_series == 4'(s))),
        .test_enable (scan_en),
        .gated_clk   (map_clock)
      );

      always_ff @(posedge map_clock) begin
        map_entries <= {map_entries[62:0], map_byte};
      end

      assign loaded[s] = loaded_flag;
      assign failed[s] = failed_flag;
      assign wide[s] = wide_flag;
      assign bounds[s] = bound_values;
      assign left_none[s] = none_flag;
      assign left_one[s] = one_flag;
      assign states[s] = state_values;
      assign next_state[s] = state_index;
      assign wide_wait[s] = wait_count;

      // symbol of the selected slot, picked a stage ahead of the series
      always_comb begin
        pick_next = 8'd0;
        for (int k = 0; k < 64; k++) begin
          pick_next = pick_next | ({8{p3_pick[k]}} & map_entries[k]);
        end
      end

      assign symbol_pick[s] = picked;

      crd_lane_symbol_buffer #(
        .DEPTH (DEPTH)
      ) u_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (next_block),
        .push_select (mine_p5),
        .push        (push),
        .push_data   (p5_symbol),
        .pop         (pop),
        .valid       (buffer_valid[s]),
        .data        (buffer_data[s])
      );


      // past the raw size or past a breach the series offers one error entry
      assign symbol_valid[s] = offer && (buffer_valid[s] || (loaded[s] && (failed[s] || complete)));
      assign symbol_error[s] = !buffer_valid[s];
      assign symbol_data[s] = buffer_data[s];
    end else begin : g_off
      assign loaded[s] = 1'b0;
      assign failed[s] = 1'b0;
      assign wide[s] = 1'b0;
      assign bounds[s] = '0;
      assign left_none[s] = 1'b0;
      assign left_one[s] = 1'b0;
      assign states[s] = '0;
      assign next_state[s] = 2'd0;
      assign wide_wait[s] = 2'd0;
      assign symbol_pick[s] = 8'd0;
      assign upcoming_row[s] = 6'd0;
      assign upcoming_wide_row[s] = 2'd0;
      assign buffer_valid[s] = 1'b0;
      assign buffer_data[s] = 8'd0;
      assign eligible[s] = 1'b0;
      assign finished[s] = 1'b0;
      assign renormalize_pop[s] = 2'd0;
      assign symbol_valid[s] = 1'b0;
      assign symbol_error[s] = 1'b0;
      assign symbol_data[s] = 8'd0;
    end
  end

  // issue, round robin over the eligible series, ordered like the fetches
  logic [13:0][13:0] issue_ahead;
  logic [5:0]        issue_row;
  logic [1:0]        issue_wide_row;
  logic              issue_order_clock;

  assign issue_valid = |eligible;

  always_comb begin
    issue_series = 4'd0;
    issue_state = 2'd0;
    issue_row = 6'd0;
    issue_wide_row = 2'd0;
    for (int s = 0; s < 14; s++) begin
      issue_grant[s] = eligible[s] && ((eligible & issue_ahead[s]) == 14'd0);
      issue_series = issue_series | ({4{issue_grant[s]}} & 4'(s));
      issue_state = issue_state | ({2{issue_grant[s]}} & next_state[s]);
      issue_row = issue_row | ({6{issue_grant[s]}} & upcoming_row[s]);
      issue_wide_row = issue_wide_row | ({2{issue_grant[s]}} & upcoming_wide_row[s]);
    end
  end

  crd_clock_gate u_issue_order_gate (
    .clk         (clk),
    .enable      (issue_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_order_clock)
  );

  always_ff @(posedge issue_order_clock) begin
    if (!rst_n) begin
      issue_ahead <= AHEAD[0];
    end else begin
      for (int s = 0; s < 14; s++) begin
        if (issue_grant[s]) begin
          issue_ahead <= AHEAD[s];
        end
      end
    end
  end

  // table
  logic [767:0] table_read_data;
  logic         row_clock;

  crd_table_ram u_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (issue_valid || table_read),
    .write_enable (table_write),
    .row          ((table_write || table_read) ? table_row : issue_row),
    .write_data   (table_data),
    .read_data    (table_read_data)
  );

  // the row register and the read stage load only behind a table read
  crd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (p1_valid || p1_readback),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  // the used slots of the row are decoded in the read stage, which has
  // time to spare behind the table
  always_ff @(posedge row_clock) begin
    p2_row <= table_read_data;
    for (int k = 1; k < 64; k++) begin
      p2_used[k] <= (6'(k) <= table_read_data[5:0]);
    end
  end

  // pipeline control; symbols of a failed series may still be in flight at
  // the end of a container slice, so the next one starts with an empty pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || next_block) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p1_readback <= 1'b0;
    end else begin
      p1_valid <= issue_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      p1_readback <= table_read;
    end
  end

  // table read stage; the op of the same state issued four cycles earlier is
  // in the add stage now, so its new state is taken from there
  logic [31:0] p1_x;

  assign p1_x = (p5_live && (p5_series == p1_series) && (p5_state == p1_state))
              ? renormalized : states[bounded(p1_series)][p1_state];

  // stage data is read only under its stage's valid, so each stage loads
  // behind the valid of the stage before
  logic read_stage_clock;

  crd_clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clock)
  );

  always_ff @(posedge read_stage_clock) begin
    p1_series <= issue_series;
    p1_state <= issue_state;
    p1_wide_row <= issue_wide_row;
  end

  always_ff @(posedge row_clock) begin
    p2_series <= p1_series;
    p2_state <= p1_state;
    p2_wide_row <= p1_wide_row;
    p2_x <= p1_x;
    p2_target <= {4{p1_x[11:0]}};
    if (wide[bounded(p1_series)] && (p1_wide_row != 2'd0)) begin
      p2_first_start <= bounds[bounded(p1_series)][p1_wide_row - 2'd1][11:0];
    end else begin
      p2_first_start <= 12'd0;
    end
    if (wide[bounded(p1_series)] && (p1_wide_row != 2'd3)) begin
      p2_row_end <= bounds[bounded(p1_series)][p1_wide_row];
    end else begin
      p2_row_end <= 13'd4096;
    end
  end

  // a readback of one field, a cycle after its request, straight from the
  // row; the field comes in decoded
  logic        forced;
  logic [63:0] forced_field;
  logic [11:0] forced_data;

  always_comb begin
    forced_data = 12'd0;
    for (int k = 0; k < 64; k++) begin
      forced_data = forced_data | ({12{forced_field[k]}} & p2_row[12*k +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forced <= 1'b0;
    end else begin
      forced <= readback_force;
    end
  end

  logic field_clock;
  logic readback_clock;

  crd_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (readback_force),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  crd_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (forced),
    .test_enable (scan_en),
    .gated_clk   (readback_clock)
  );

  always_ff @(posedge field_clock) begin
    for (int k = 0; k < 64; k++) begin
      forced_field[k] <= (readback_field == 6'(k));
    end
  end

  always_ff @(posedge readback_clock) begin
    readback_data <= forced_data;
  end

  // compare stage; the one-hot slot goes on with a copy of the row, which
  // loads only behind a decode, and the slot is selected in the next stage
  crd_lane_compare u_compare (
    .row      (p2_row),
    .used     (p2_used),
    .target   (p2_target),
    .selected (compare_selected)
  );

  logic copy_clock;

  crd_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    p3_row <= p2_row;
    p3_used <= p2_used;
    p3_series <= p2_series;
    p3_state <= p2_state;
    p3_wide_row <= p2_wide_row;
    // the one-hot slot is registered twice: one copy selects start and
    // end, the other the symbol in the map of each series
    p3_selected <= compare_selected;
    p3_pick <= compare_selected;
    p3_first_start <= p2_first_start;
    p3_row_end <= p2_row_end;
    p3_x <= p2_x;
    p3_no_table <= p2_row[6];
  end

  // select stage: start and end of the slot, the end being the start of the
  // next used slot or the end of the row
  logic [63:0][11:0] slot_start;
  logic [63:0][12:0] slot_end;

  always_comb begin
    slot_start[0] = p3_first_start;
    for (int k = 1; k < 64; k++) begin
      slot_start[k] = p3_row[12*k +: 12];
    end
    for (int k = 0; k < 63; k++) begin
      slot_end[k] = p3_used[k+1] ? {1'b0, p3_row[12*(k+1) +: 12]} : p3_row_end;
    end
    slot_end[63] = p3_row_end;
  end

  always_comb begin
    p3_slot = 6'd0;
    p3_start = 12'd0;
    p3_end = 13'd0;
    for (int k = 0; k < 64; k++) begin
      p3_slot = p3_slot | ({6{p3_selected[k]}} & 6'(k));
      p3_start = p3_start | ({12{p3_selected[k]}} & slot_start[k]);
      p3_end = p3_end | ({13{p3_selected[k]}} & slot_end[k]);
    end
  end

  // frequency stage, with the offset of x within its slot
  logic frequency_clock;

  crd_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clk   (frequency_clock)
  );

  always_ff @(posedge frequency_clock) begin
    p4_series <= p3_series;
    p4_state <= p3_state;
    p4_frequency <= p3_end - {1'b0, p3_start};
    p4_x <= p3_x[31:12];
    p4_offset <= {1'b0, p3_x[11:0]} - {1'b0, p3_start};
    p4_no_table <= p3_no_table;
    p4_slot <= p3_slot;
    p4_wide_row <= p3_wide_row;
    p4_wide <= wide[bounded(p3_series)];
  end

  // multiply stage; the product is kept in two halves, and the low half
  // takes the offset x & 0xfff - start as well, so the add stage has a short sum
  logic multiply_clock;

  crd_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (p4_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    p5_series <= p4_series;
    p5_state <= p4_state;
    p5_product_high <= p4_frequency * p4_x[31:22];
    p5_product_low <= 24'(p4_frequency * p4_x[21:12]) + {{11{p4_offset[12]}}, p4_offset};
    p5_no_table <= p4_no_table;
    p5_symbol <= p4_wide ? {p4_wide_row, p4_slot} : symbol_pick[bounded(p4_series)];
  end

endmodule

module crd_unpacker #(
  parameter int LANES = crd_pkg::SLICE_LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [23:0]       window_base,
  input  logic              slice_done,
  output logic [3:0]        stream_series,
  output logic [2:0]        stream_lane,
  output logic              stream_pop,
  output logic              stream_skip,
  input  logic [7:0]        stream_byte,
  input  logic              stream_byte_valid,
  input  logic              stream_exhausted,
  output logic              table_write,
  output logic              table_read,
  output logic [5:0]        table_row,
  output logic [767:0]      table_data,
  output logic              table_spill,
  output logic              readback_force,
  output logic              readback_spill,
  output logic [5:0]        readback_field,
  input  logic [11:0]       readback_data,
  output logic              context_write,
  output logic              context_order1,
  output logic              context_wide,
  output logic              context_failed,
  output logic [5:0]        context_row_base,
  output logic [2:0][12:0]  context_bounds,
  output logic [31:0]       context_stream_bytes,
  output logic [31:0]       context_raw_size,
  output logic [3:0][31:0]  context_states,
  output logic              map_write,
  output logic [7:0]        map_byte,
  output logic [31:0]       slice_number,
  output logic [31:0]       slice_records,
  output logic [31:0]       slice_ref_start,
  output logic [31:0]       slice_ref_span,
  output logic [39:0]       slice_subst,
  output logic              slice_start,
  output logic              error_layout,
  output logic              error_table,
  output logic              error_window,
  output logic              error_bound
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

  // the span and the start offset in its first word may fill the window exactly
  localparam logic [32:0] WINDOW_BASES = 33'(crd_pkg::WINDOW_WORDS * 64);

  typedef enum logic [5:0] {
    S_IDLE,
    S_HEADER,
    S_WINDOW,
    S_SERIES,
    S_SYMBOL_FIRST,
    S_FREQ_HIGH,
    S_FREQ_LOW,
    S_APPLY,
    S_NEXT,
    S_RUN,
    S_TABLE_END,
    S_CONTEXT_FIRST,
    S_CONTEXT_START,
    S_CONTEXT_NEXT,
    S_CONTEXT_RUN,
    S_STATES,
    S_CHECK,
    S_RANK_LOAD,
    S_RANK_COUNT,
    S_RANK_WRITE,
    S_MAP,
    S_NARROW_LOAD,
    S_NARROW_WAIT,
    S_NARROW_FIELD,
    S_NARROW_HOLD,
    S_NARROW_TAKE,
    S_NARROW_WRITE,
    S_ROWS_NEXT,
    S_ROWS_WAIT,
    S_ROWS_FIELD,
    S_ROWS_HOLD,
    S_ROWS_TAKE,
    S_ROWS_WRITE,
    S_CONTEXT_LOAD,
    S_ERROR,
    S_START,
    S_WAIT
  } state_t;

  typedef enum logic [1:0] {
    ERROR_LAYOUT,
    ERROR_TABLE,
    ERROR_WINDOW,
    ERROR_BOUND
  } error_t;

  state_t state;
  error_t error_kind;

  logic [3:0]         series;
  logic [6:0]         count;
  logic [20:0][7:0]   header_bytes;
  logic [7:0]         order_code;
  logic               order1;
  logic [31:0]        compressed_size;
  logic [31:0]        raw_size;
  logic [31:0]        consumed;
  logic [127:0]       state_bytes;

  // frequency table
  logic [7:0]         symbol;
  logic [7:0]         symbol_run;
  logic [6:0]         frequency_high;
  logic [14:0]        frequency;
  logic [7:0]         context_byte;
  logic [7:0]         context_run;
  logic [23:0]        cumulative;
  logic [63:0][11:0]  row_fields;
  logic [63:0][7:0]   symbols;
  logic [6:0]         symbol_count;
  logic [63:0]        is_context;
  logic [63:0]        final_context;
  logic [63:0][5:0]   inverse;
  logic [6:0]         context_count;
  logic               context_zero;
  logic               alphabet_overflow;
  logic [1:0]         wide_row;
  logic [6:0]         fill_from;
  logic [5:0]         wide_last;
  logic [5:0]         narrow_last;
  logic [8:0]         order0_symbols;
  logic [2:0][12:0]   bounds;

  // row passes
  logic [6:0]         rank_index;
  logic [6:0]         map_index;
  logic [6:0]         rank;
  logic [7:0]         rank_byte;
  logic               rank_context;
  logic [6:0]         slot_index;
  logic [6:0]         field_index;
  logic [6:0]         contexts_left;
  logic [7:0]         narrow_byte;
  logic               loaded_valid;
  logic [1:0]         loaded_row;
  logic               loaded_spill;
  logic [5:0]         last_slot;

  logic [LANES-1:0][6:0] rows_used;
  logic [6:0]         row_base;

  assign stream_series = series;
  assign stream_lane = (series < 4'd14) ? LANE_OF[series] : 3'd0;

  // byte intake: the selected stream's head byte is registered first, and a
  // byte is taken every other cycle at most, to keep the lane and stream
  // selection off the path into this state machine
  logic       body;
  logic       wants_byte;
  logic       take;
  logic       starved;
  logic [7:0] input_byte;
  logic       input_valid;
  logic       input_exhausted;
  logic       input_fresh;
  logic       byte_ready;

  always_ff @(posedge clk) begin
    input_byte <= stream_byte;
    input_valid <= stream_byte_valid;
    input_exhausted <= stream_exhausted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_fresh <= 1'b0;
    end else begin
      input_fresh <= !take && (state != S_IDLE) && (state != S_WINDOW) && (state != S_CONTEXT_LOAD);
    end
  end

  always_comb begin
    case (state)
      S_SYMBOL_FIRST, S_FREQ_HIGH, S_FREQ_LOW, S_RUN, S_CONTEXT_FIRST, S_CONTEXT_RUN, S_STATES: body = 1'b1;
      S_NEXT: body = (symbol_run == 8'd0);
      S_CONTEXT_NEXT: body = (context_run == 8'd0);
      default: body = 1'b0;
    endcase
  end

  assign wants_byte = body || (state == S_HEADER) || (state == S_SERIES);
  assign byte_ready = input_fresh && input_valid;

  // a table that reaches past the compressed size reads as a short block
  assign take = wants_byte && byte_ready && !(body && (consumed == compressed_size));
  assign starved = wants_byte && input_fresh && !take && ((body && (consumed == compressed_size)) || input_exhausted);
  assign stream_pop = take;
  assign stream_skip = (state == S_WINDOW);

  // header fields
  assign slice_number = {header_bytes[3], header_bytes[2], header_bytes[1], header_bytes[0]};
  assign slice_records = {header_bytes[7], header_bytes[6], header_bytes[5], header_bytes[4]};
  assign slice_ref_start = {header_bytes[11], header_bytes[10], header_bytes[9], header_bytes[8]};
  assign slice_ref_span = {header_bytes[15], header_bytes[14], header_bytes[13], header_bytes[12]};
  assign slice_subst = {header_bytes[20], header_bytes[19], header_bytes[18], header_bytes[17], header_bytes[16]};

  logic window_bad;
  assign window_bad = (slice_ref_start[31:6] < {2'd0, window_base})
                   || (({1'b0, slice_ref_span} + {27'd0, slice_ref_start[5:0]}) > WINDOW_BASES);

  // symbol list lookup
  // the list holds each byte once, so the matches are one-hot and select the
  // slot without an encoder
  logic [7:0]  lookup_key;
  logic [63:0] lookup_match;
  logic        lookup_found;
  logic [63:0] new_slot;
  logic        slot_ok;

  assign lookup_key = (state == S_CONTEXT_START) ? context_byte : symbol;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      lookup_match[q] = (7'(q) < symbol_count) && (symbols[q] == lookup_key);
    end
  end

  assign lookup_found = |lookup_match;

  always_comb begin
    for (int q = 0; q < 64; q++) begin
      new_slot[q] = lookup_match[q] || (!lookup_found && (symbol_count == 7'(q)));
    end
  end

  assign slot_ok = lookup_found || (symbol_count != 7'd64);

  // table port
  logic        row_request;
  logic        row_read;
  logic [6:0]  row_offset;
  logic [6:0]  row_target;
  logic [11:0] field_zero;
  logic        no_table_row;

  logic [7:0]  list_byte;
  logic [11:0] narrow_value;

  assign list_byte = symbols[slot_index[5:0]];

  always_comb begin
    row_request = 1'b0;
    row_read = 1'b0;
    row_offset = 7'd0;
    field_zero = {6'd0, last_slot};
    no_table_row = 1'b0;
    case (state)
      S_APPLY: begin
        row_request = !order1 && (symbol[7:6] != wide_row);
        row_offset = {5'd0, wide_row};
        field_zero = {6'd0, wide_last};
      end
      S_TABLE_END: begin
        row_request = (cumulative == 24'd4096);
        row_offset = order1 ? context_count : {5'd0, wide_row};
        field_zero = order1 ? row_fields[0] : {6'd0, wide_last};
      end
      S_NARROW_LOAD: begin
        row_read = !loaded_valid || (loaded_row != list_byte[7:6]);
        row_offset = {5'd0, list_byte[7:6]};
      end
      S_NARROW_WRITE: begin
        row_request = 1'b1;
        field_zero = {6'd0, narrow_last};
      end
      S_ROWS_NEXT: begin
        row_read = final_context[slot_index[5:0]];
        row_request = !final_context[slot_index[5:0]];
        no_table_row = 1'b1;
        row_offset = final_context[slot_index[5:0]] ? (contexts_left - 7'd1) : slot_index;
      end
      S_ROWS_WRITE: begin
        row_request = 1'b1;
        row_offset = slot_index;
      end
      default: begin
      end
    endcase
  end

  assign row_target = row_base + row_offset;

  // the table port is registered, to keep this state machine off the
  // address path of the table; the row fields are not written in the cycle
  // after a row write, so they are taken straight from their register
  logic        port_no_table;
  logic [11:0] port_field_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      table_read <= 1'b0;
    end else begin
      // an order-1 row that does not fit is not written, and the series ends with a table error
      table_write <= row_request && !(row_target[6] && order1);
      table_read <= row_read;
    end
  end

  // an order-0 table is staged in the four-row layout before its size is
  // known, so a staged row past the lane's last row goes to lane 0 at the
  // wrapped row. Lane 0 holds only QS, which is unpacked last
  always_ff @(posedge clk) begin
    table_row <= row_target[5:0];
    table_spill <= row_target[6];
    port_no_table <= no_table_row;
    port_field_zero <= field_zero;
  end

  always_comb begin
    if (port_no_table) begin
      table_data = {756'd0, 12'h040};
    end else begin
      table_data = {row_fields[63:1], port_field_zero};
    end
  end

  assign readback_force = (state == S_NARROW_FIELD) || (state == S_ROWS_FIELD);
  assign readback_spill = loaded_spill;
  assign readback_field = (state == S_NARROW_FIELD) ? narrow_byte[5:0] : inverse[field_index[5:0]];

  // the map goes to the lane from the last slot down to slot 0, through two
  // registers, slot and then byte; the series stays for at least two cycles
  // after the last entry
  logic       map_slot_valid;
  logic [5:0] map_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_slot_valid <= 1'b0;
      map_write <= 1'b0;
    end else begin
      map_slot_valid <= (state == S_MAP);
      map_write <= map_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_slot <= order1 ? inverse[map_index[5:0]] : map_index[5:0];
    map_byte <= symbols[map_slot];
  end

  // series context
  logic wide;
  assign wide = !order1 && (order0_symbols > 9'd64);

  assign context_write = (state == S_CONTEXT_LOAD);
  assign context_order1 = order1;
  assign context_wide = wide;
  assign context_failed = order1 && !context_zero && (raw_size != 32'd0);
  assign context_row_base = row_base[5:0];
  assign context_bounds = bounds;
  assign context_stream_bytes = compressed_size - consumed;
  assign context_raw_size = raw_size;
  assign context_states = state_bytes;

  logic [6:0] series_rows;
  always_comb begin
    if (order1) begin
      series_rows = symbol_count;
    end else if (wide) begin
      series_rows = 7'd4;
    end else begin
      series_rows = 7'd1;
    end
  end

  assign slice_start = (state == S_START);
  assign error_layout = (state == S_ERROR) && (error_kind == ERROR_LAYOUT);
  assign error_table = (state == S_ERROR) && (error_kind == ERROR_TABLE);
  assign error_window = (state == S_ERROR) && (error_kind == ERROR_WINDOW);
  assign error_bound = (state == S_ERROR) && (error_kind == ERROR_BOUND);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      series <= 4'd0;
      count <= 7'd0;
    end else begin
      if (starved && (state != S_HEADER)) begin
        state <= S_ERROR;
      end else begin
        case (state)
          S_IDLE: begin
            series <= 4'd0;
            count <= 7'd0;
            if (enable) begin
              state <= S_HEADER;
            end
          end

          S_HEADER: begin
            if (take) begin
              count <= count + 7'd1;
              if (count == 7'd63) begin
                state <= S_WINDOW;
              end
            end else if (starved) begin
              state <= S_WINDOW;
            end
          end

          S_WINDOW: begin
            if (window_bad) begin
              state <= S_ERROR;
            end else begin
              series <= 4'd1;
              count <= 7'd0;
              state <= S_SERIES;
            end
          end

          S_SERIES: begin
            if (take) begin
              count <= count + 7'd1;
              if (count == 7'd8) begin
                if ((order_code == crd_pkg::ORDER_0) || (order_code == crd_pkg::ORDER_1_INTERLEAVED)) begin
                  state <= (order_code == crd_pkg::ORDER_0) ? S_SYMBOL_FIRST : S_CONTEXT_FIRST;
                end else begin
                  state <= S_ERROR;
                end
              end
            end
          end

          S_SYMBOL_FIRST: begin
            if (take) begin
              state <= S_FREQ_HIGH;
            end
          end

          S_FREQ_HIGH: begin
            if (take) begin
              state <= input_byte[7] ? S_FREQ_LOW : S_APPLY;
            end
          end

          S_FREQ_LOW: begin
            if (take) begin
              state <= S_APPLY;
            end
          end

          S_APPLY: begin
            if (order1 || (symbol[7:6] == wide_row)) begin
              state <= S_NEXT;
            end
          end

          S_NEXT: begin
            if (symbol_run != 8'd0) begin
              if (symbol == 8'd255) begin
                state <= S_ERROR;
              end else begin
                state <= S_FREQ_HIGH;
              end
            end else if (take) begin
              if ((symbol != 8'd255) && (input_byte == symbol + 8'd1)) begin
                state <= S_RUN;
              end else if (input_byte == 8'd0) begin
                state <= S_TABLE_END;
              end else if (input_byte <= symbol) begin
                state <= S_ERROR;
              end else begin
                state <= S_FREQ_HIGH;
              end
            end
          end

          S_RUN: begin
            if (take) begin
              state <= S_FREQ_HIGH;
            end
          end

          S_TABLE_END: begin
            count <= 7'd0;
            if (cumulative != 24'd4096) begin
              state <= S_ERROR;
            end else begin
              state <= order1 ? S_CONTEXT_NEXT : S_STATES;
            end
          end

          S_CONTEXT_FIRST: begin
            if (take) begin
              state <= S_CONTEXT_START;
            end
          end

          S_CONTEXT_START: begin
            state <= S_SYMBOL_FIRST;
          end

          S_CONTEXT_NEXT: begin
            if (context_run != 8'd0) begin
              if (context_byte == 8'd255) begin
                state <= S_ERROR;
              end else begin
                state <= S_CONTEXT_START;
              end
            end else if (take) begin
              if ((context_byte != 8'd255) && (input_byte == context_byte + 8'd1)) begin
                state <= S_CONTEXT_RUN;
              end else if (input_byte == 8'd0) begin
                state <= S_STATES;
              end else if (input_byte <= context_byte) begin
                state <= S_ERROR;
              end else begin
                state <= S_CONTEXT_START;
              end
            end
          end

          S_CONTEXT_RUN: begin
            if (take) begin
              state <= S_CONTEXT_START;
            end
          end

          S_STATES: begin
            if (take) begin
              count <= count + 7'd1;
              if (count == 7'd15) begin
                state <= S_CHECK;
              end
            end
          end

          S_CHECK: begin
            if (alphabet_overflow) begin
              state <= S_ERROR;
            end else if ((row_base + series_rows) > 7'd64) begin
              state <= S_ERROR;
            end else if (wide) begin
              state <= S_CONTEXT_LOAD;
            end else begin
              state <= order1 ? S_RANK_LOAD : S_MAP;
            end
          end

          S_RANK_LOAD: begin
            state <= S_RANK_COUNT;
          end

          S_RANK_COUNT: begin
            if ((slot_index + 7'd1) == symbol_count) begin
              state <= S_RANK_WRITE;
            end
          end

          S_RANK_WRITE: begin
            state <= ((rank_index + 7'd1) == symbol_count) ? S_MAP : S_RANK_LOAD;
          end

          S_MAP: begin
            if (map_index == 7'd0) begin
              state <= order1 ? S_ROWS_NEXT : S_NARROW_LOAD;
            end
          end

          S_NARROW_LOAD: begin
            state <= row_read ? S_NARROW_WAIT : S_NARROW_FIELD;
          end

          S_NARROW_WAIT: begin
            state <= S_NARROW_FIELD;
          end

          // the lane registers the forced slot before its compare
          S_NARROW_FIELD: begin
            state <= S_NARROW_HOLD;
          end

          S_NARROW_HOLD: begin
            state <= S_NARROW_TAKE;
          end

          S_NARROW_TAKE: begin
            state <= ((slot_index + 7'd1) == symbol_count) ? S_NARROW_WRITE : S_NARROW_LOAD;
          end

          S_NARROW_WRITE: begin
            state <= S_CONTEXT_LOAD;
          end

          S_ROWS_NEXT: begin
            if (final_context[slot_index[5:0]]) begin
              state <= S_ROWS_WAIT;
            end else if (slot_index == 7'd0) begin
              state <= S_CONTEXT_LOAD;
            end
          end

          S_ROWS_WAIT: begin
            state <= S_ROWS_FIELD;
          end

          S_ROWS_FIELD: begin
            state <= S_ROWS_HOLD;
          end

          S_ROWS_HOLD: begin
            state <= S_ROWS_TAKE;
          end

          S_ROWS_TAKE: begin
            state <= ((field_index + 7'd1) == symbol_count) ? S_ROWS_WRITE : S_ROWS_FIELD;
          end

          S_ROWS_WRITE: begin
            state <= (slot_index == 7'd0) ? S_CONTEXT_LOAD : S_ROWS_NEXT;
          end

          S_CONTEXT_LOAD: begin
            count <= 7'd0;
            if (series == 4'd13) begin
              state <= S_START;
            end else begin
              series <= series + 4'd1;
              state <= S_SERIES;
            end
          end

          S_ERROR: begin
            state <= S_START;
          end

          S_START: begin
            state <= S_WAIT;
          end

          S_WAIT: begin
            if (slice_done) begin
              state <= S_IDLE;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  // rows taken on each lane
  logic rows_clock;

  crd_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      ((state == S_IDLE) || (state == S_CONTEXT_LOAD) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    if (!rst_n || (state == S_IDLE)) begin
      rows_used <= '0;
    end else begin
      rows_used[stream_lane] <= row_base + series_rows;
    end
  end

  // error kind
  // S_ERROR is read only through error_kind, which holds once there, so the kind is set every cycle
  // from the state alone and the byte compares stay off its path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_kind <= ERROR_LAYOUT;
    end else if (state != S_ERROR) begin
      if (starved && (state != S_HEADER)) begin
        error_kind <= ERROR_LAYOUT;
      end else begin
        case (state)
          S_WINDOW:       error_kind <= ERROR_WINDOW;
          S_NEXT:         error_kind <= (symbol_run != 8'd0) ? ERROR_BOUND : ERROR_LAYOUT;
          S_CONTEXT_NEXT: error_kind <= (context_run != 8'd0) ? ERROR_BOUND : ERROR_LAYOUT;
          S_CHECK:        error_kind <= alphabet_overflow ? ERROR_BOUND : ERROR_TABLE;
          default:        error_kind <= ERROR_LAYOUT;
        endcase
      end
    end
  end

  // header bytes
  // a header byte is taken whenever one is ready, so its slot decodes the load exactly
  for (genvar k = 0; k < 21; k++) begin : g_header
    logic       header_clock;
    logic [7:0] value;

    crd_clock_gate u_header_gate (
      .clk         (clk),
      .enable      ((state == S_IDLE) || ((state == S_HEADER) && byte_ready && (count == 7'(k)))),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      value <= (state == S_IDLE) ? 8'd0 : input_byte;
    end

    assign header_bytes[k] = value;
  end

  // series header bytes
  logic order_clock;
  logic size_clock;
  logic raw_clock;
  logic series_clock;

  crd_clock_gate u_order_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) && byte_ready && (count == 7'd0)),
    .test_enable (scan_en),
    .gated_clk   (order_clock)
  );

  crd_clock_gate u_size_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) && byte_ready && (count != 7'd0) && (count < 7'd5)),
    .test_enable (scan_en),
    .gated_clk   (size_clock)
  );

  crd_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) && byte_ready && (count >= 7'd5)),
    .test_enable (scan_en),
    .gated_clk   (raw_clock)
  );

  crd_clock_gate u_series_gate (
    .clk         (clk),
    .enable      (state == S_SERIES),
    .test_enable (scan_en),
    .gated_clk   (series_clock)
  );

  always_ff @(posedge order_clock) begin
    order_code <= input_byte;
  end

  always_ff @(posedge size_clock) begin
    compressed_size <= {input_byte, compressed_size[31:8]};
  end

  always_ff @(posedge raw_clock) begin
    raw_size <= {input_byte, raw_size[31:8]};
  end

  always_ff @(posedge series_clock) begin
    order1 <= (order_code == crd_pkg::ORDER_1_INTERLEAVED);
    row_base <= rows_used[bounded(stream_lane)];
  end

  // the state bytes and the byte count are clocked on a ready byte, which
  // leaves the compare with the compressed size out of their gates
  logic states_clock;
  logic consumed_clock;

  crd_clock_gate u_states_gate (
    .clk         (clk),
    .enable      ((state == S_STATES) && byte_ready),
    .test_enable (scan_en),
    .gated_clk   (states_clock)
  );

  crd_clock_gate u_consumed_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) || (body && byte_ready)),
    .test_enable (scan_en),
    .gated_clk   (consumed_clock)
  );

  always_ff @(posedge states_clock) begin
    if (take) begin
      state_bytes <= {input_byte, state_bytes[127:8]};
    end
  end

  always_ff @(posedge consumed_clock) begin
    if (state == S_SERIES) begin
      consumed <= 32'd0;
    end else if (take && body) begin
      consumed <= consumed + 32'd1;
    end
  end

  // symbol and its run
  logic symbol_clock;

  crd_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) || (state == S_SYMBOL_FIRST) || (state == S_NEXT) || (state == S_RUN)),
    .test_enable (scan_en),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    case (state)
      S_SERIES: begin
        symbol_run <= 8'd0;
      end

      S_SYMBOL_FIRST: begin
        if (take) begin
          symbol <= input_byte;
          symbol_run <= 8'd0;
        end
      end

      S_NEXT: begin
        if (symbol_run != 8'd0) begin
          symbol_run <= symbol_run - 8'd1;
          symbol <= symbol + 8'd1;
        end else if (take) begin
          symbol <= input_byte;
        end
      end

      S_RUN: begin
        if (take) begin
          symbol_run <= input_byte;
        end
      end

      default: begin
      end
    endcase
  end

  // frequency
  logic frequency_clock;

  crd_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (((state == S_FREQ_HIGH) || (state == S_FREQ_LOW)) && byte_ready),
    .test_enable (scan_en),
    .gated_clk   (frequency_clock)
  );

  always_ff @(posedge frequency_clock) begin
    if (take) begin
      if (state == S_FREQ_HIGH) begin
        frequency_high <= input_byte[6:0];
        frequency <= {8'd0, input_byte[6:0]};
      end else begin
        frequency <= {frequency_high, input_byte};
      end
    end
  end

  // context byte and its run
  logic context_clock;

  crd_clock_gate u_context_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) || (state == S_CONTEXT_FIRST) || (state == S_CONTEXT_NEXT) || (state == S_CONTEXT_RUN)),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    case (state)
      S_SERIES: begin
        context_run <= 8'd0;
      end

      S_CONTEXT_FIRST: begin
        if (take) begin
          context_byte <= input_byte;
          context_run <= 8'd0;
        end
      end

      S_CONTEXT_NEXT: begin
        if (context_run != 8'd0) begin
          context_run <= context_run - 8'd1;
          context_byte <= context_byte + 8'd1;
        end else if (take) begin
          context_byte <= input_byte;
        end
      end

      S_CONTEXT_RUN: begin
        if (take) begin
          context_run <= input_byte;
        end
      end

      default: begin
      end
    endcase
  end

  // cumulative frequency
  logic cumulative_clock;

  crd_clock_gate u_cumulative_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) || (state == S_APPLY) || (state == S_CONTEXT_START)
                  || (state == S_ROWS_NEXT) || (state == S_ROWS_TAKE)),
    .test_enable (scan_en),
    .gated_clk   (cumulative_clock)
  );

  always_ff @(posedge cumulative_clock) begin
    case (state)
      S_APPLY: begin
        if (order1 || (symbol[7:6] == wide_row)) begin
          cumulative <= cumulative + 24'(frequency);
        end
      end

      S_ROWS_TAKE: begin
        cumulative <= cumulative + 24'(readback_data);
      end

      S_SERIES, S_CONTEXT_START, S_ROWS_NEXT: begin
        cumulative <= 24'd0;
      end

      default: begin
      end
    endcase
  end

  // symbol list and row bounds
  logic parse_clock;

  crd_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      ((state == S_SERIES) || (state == S_APPLY) || (state == S_TABLE_END) || (state == S_CONTEXT_START)),
    .test_enable (scan_en),
    .gated_clk   (parse_clock)
  );

  always_ff @(posedge parse_clock) begin
    case (state)
      S_SERIES: begin
        symbol_count <= 7'd0;
        context_count <= 7'd0;
        is_context <= 64'd0;
        context_zero <= 1'b0;
        alphabet_overflow <= 1'b0;
        wide_row <= 2'd0;
        fill_from <= 7'd0;
        wide_last <= 6'd0;
        narrow_last <= 6'd0;
        order0_symbols <= 9'd0;
        bounds <= '0;
      end

      S_APPLY: begin
        if (!order1 && (symbol[7:6] != wide_row)) begin
          for (int r = 1; r < 4; r++) begin
            if ((2'(r) > wide_row) && (2'(r) <= symbol[7:6])) begin
              bounds[r-1] <= cumulative[12:0];
            end
          end
          wide_row <= symbol[7:6];
          fill_from <= 7'd0;
          wide_last <= 6'd0;
        end else if (!order1) begin
          fill_from <= {1'b0, symbol[5:0]} + 7'd1;
          if (frequency != 15'd0) begin
            wide_last <= symbol[5:0];
            narrow_last <= symbol_count[5:0];
          end
          order0_symbols <= order0_symbols + 9'd1;
          if (symbol_count != 7'd64) begin
            symbol_count <= symbol_count + 7'd1;
          end
        end else if (slot_ok) begin
          if (!lookup_found) begin
            symbol_count <= symbol_count + 7'd1;
          end
        end else begin
          alphabet_overflow <= 1'b1;
        end
      end

      S_TABLE_END: begin
        if (order1) begin
          context_count <= context_count + 7'd1;
        end else begin
          for (int r = 1; r < 4; r++) begin
            if (2'(r) > wide_row) begin
              bounds[r-1] <= 13'd4096;
            end
          end
        end
      end

      S_CONTEXT_START: begin
        if ((context_count == 7'd0) && (context_byte == 8'd0)) begin
          context_zero <= 1'b1;
        end
        if (slot_ok) begin
          is_context <= is_context | new_slot;
          if (!lookup_found) begin
            symbol_count <= symbol_count + 7'd1;
          end
        end else begin
          alphabet_overflow <= 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // symbol slots
  // a slot is clocked while the list may append to it; whether it does
  // depends on the lookup, which is too deep for the gate
  logic       symbol_append;
  logic [7:0] append_byte;

  always_comb begin
    case (state)
      S_APPLY: symbol_append = order1 ? (slot_ok && !lookup_found)
                                      : ((symbol[7:6] == wide_row) && (symbol_count != 7'd64));
      S_CONTEXT_START: symbol_append = slot_ok && !lookup_found;
      default: symbol_append = 1'b0;
    endcase
  end

  assign append_byte = (state == S_CONTEXT_START) ? context_byte : symbol;

  for (genvar q = 0; q < 64; q++) begin : g_symbol
    logic       slot_clock;
    logic [7:0] value;

    crd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (((state == S_APPLY) || (state == S_CONTEXT_START)) && (symbol_count == 7'(q))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (symbol_append) begin
        value <= append_byte;
      end
    end

    assign symbols[q] = value;
  end

  // row build register
  // in order 1 every row is clocked in S_APPLY, because the slot comes from the lookup
  for (genvar j = 0; j < 64; j++) begin : g_field
    logic        field_clock;
    logic [11:0] value;

    crd_clock_gate u_field_gate (
      .clk         (clk),
      .enable      ((state == S_CONTEXT_START)
                    || ((state == S_APPLY) && (order1 || ((symbol[7:6] == wide_row) && (7'(j) >= fill_from))))
                    || ((state == S_NARROW_TAKE) && (slot_index == 7'(j)))
                    || ((state == S_ROWS_TAKE) && (field_index == 7'(j)))),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    always_ff @(posedge field_clock) begin
      if (state == S_CONTEXT_START) begin
        value <= 12'd0;
      end else if ((state == S_APPLY) && !order1) begin
        value <= cumulative[11:0];
      end else if ((state == S_APPLY) && slot_ok && new_slot[j]) begin
        value <= (frequency > 15'd4095) ? 12'd4095 : frequency[11:0];
      end else if (state == S_NARROW_TAKE) begin
        value <= narrow_value;
      end else if (state == S_ROWS_TAKE) begin
        value <= cumulative[11:0];
      end
    end

    assign row_fields[j] = value;
  end

  // rank, narrow and order-1 row passes
  always_comb begin
    if (narrow_byte[5:0] != 6'd0) begin
      narrow_value = readback_data;
    end else if (narrow_byte[7:6] == 2'd0) begin
      narrow_value = 12'd0;
    end else begin
      narrow_value = bounds[narrow_byte[7:6] - 2'd1][11:0];
    end
  end

  logic pass_clock;

  crd_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      ((state == S_CHECK) || (state == S_RANK_LOAD) || (state == S_RANK_COUNT) || (state == S_RANK_WRITE)
                  || (state == S_MAP) || (state == S_NARROW_LOAD) || (state == S_NARROW_TAKE)
                  || (state == S_ROWS_NEXT) || (state == S_ROWS_TAKE) || (state == S_ROWS_WRITE)),
    .test_enable (scan_en),
    .gated_clk   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    case (state)
      S_CHECK: begin
        rank_index <= 7'd0;
        map_index <= symbol_count - 7'd1;
        loaded_valid <= 1'b0;
        loaded_spill <= 1'b0;
      end

      // order-1 symbols are ranked one comparison a cycle, order 0 lists them in order
      S_RANK_LOAD: begin
        rank_byte <= symbols[rank_index[5:0]];
        rank_context <= is_context[rank_index[5:0]];
        rank <= 7'd0;
        slot_index <= 7'd0;
      end

      S_RANK_COUNT: begin
        if (list_byte < rank_byte) begin
          rank <= rank + 7'd1;
        end
        slot_index <= slot_index + 7'd1;
      end

      S_RANK_WRITE: begin
        rank_index <= rank_index + 7'd1;
      end

      S_MAP: begin
        map_index <= map_index - 7'd1;
        slot_index <= order1 ? (symbol_count - 7'd1) : 7'd0;
        contexts_left <= context_count;
      end

      S_NARROW_LOAD: begin
        narrow_byte <= list_byte;
        if (row_read) begin
          loaded_valid <= 1'b1;
          loaded_row <= list_byte[7:6];
          loaded_spill <= row_target[6];
        end
      end

      S_NARROW_TAKE: begin
        slot_index <= slot_index + 7'd1;
      end

      S_ROWS_NEXT: begin
        field_index <= 7'd0;
        last_slot <= 6'd0;
        if (!final_context[slot_index[5:0]] && (slot_index != 7'd0)) begin
          slot_index <= slot_index - 7'd1;
        end
      end

      S_ROWS_TAKE: begin
        if (readback_data != 12'd0) begin
          last_slot <= field_index[5:0];
        end
        field_index <= field_index + 7'd1;
      end

      S_ROWS_WRITE: begin
        contexts_left <= contexts_left - 7'd1;
        if (slot_index != 7'd0) begin
          slot_index <= slot_index - 7'd1;
        end
      end

      default: begin
      end
    endcase
  end

  // ranked slots
  for (genvar q = 0; q < 64; q++) begin : g_rank
    logic       rank_clock;
    logic [5:0] slot;
    logic       last_context;

    crd_clock_gate u_rank_gate (
      .clk         (clk),
      .enable      ((state == S_RANK_WRITE) && (rank[5:0] == 6'(q))),
      .test_enable (scan_en),
      .gated_clk   (rank_clock)
    );

    always_ff @(posedge rank_clock) begin
      slot <= rank_index[5:0];
      last_context <= rank_context;
    end

    assign inverse[q] = slot;
    assign final_context[q] = last_context;
  end

endmodule

module crd_rebuilder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [23:0]       window_base,

  input  logic              slice_start,
  input  logic [31:0]       slice_number,
  input  logic [31:0]       slice_records,
  input  logic [31:0]       slice_ref_start,
  input  logic [31:0]       slice_ref_span,
  input  logic [39:0]       slice_subst,
  input  logic              slice_abort,
  input  logic [7:0]        slice_status,
  input  logic              slice_blocks_done,
  output logic              slice_done,
  output logic              slice_records_done,

  input  logic [13:0]       symbol_valid,
  input  logic [13:0][7:0]  symbol_data,
  input  logic [13:0]       symbol_error,
  output logic [13:0]       symbol_ready,

  output logic              ref_req_valid,
  output logic [23:0]       ref_req_word,
  input  logic              ref_req_credit,
  input  logic              ref_rsp_valid,
  input  logic [255:0]      ref_rsp_data,
  input  logic              ref_rsp_bad,
  output logic              ref_low_valid,
  output logic [23:0]       ref_low_word,

  output logic              info_valid,
  output logic [129:0]      info_data,
  input  logic              info_ready,
  output logic              read_built,
  output logic              read_page_bad,
  input  logic [4:0]        read_entry,
  output logic [31:0]       read_bases,
  input  logic              read_release,
  input  logic              packer_breach,
  input  logic              packer_page_sent,
  input  logic              packer_idle
);

  import crd_pkg::*;

  localparam logic [2:0] OP_START = 3'd0;
  localparam logic [2:0] OP_RUN = 3'd1;
  localparam logic [2:0] OP_SUB = 3'd2;
  localparam logic [2:0] OP_LIT = 3'd3;
  localparam logic [2:0] OP_END = 3'd4;

  localparam logic [7:0] STATUS_ABORT_MASK = 8'h3c;
  localparam logic [7:0] BOUND_STATUS = 8'(1 << STATUS_BOUND);

  // a state that reads a series has that series as its code, so the
  // symbol select comes straight from the state register
  typedef enum logic [4:0] {
    ST_BF = 5'd1,
    ST_CF = 5'd2,
    ST_RL = 5'd3,
    ST_AP = 5'd4,
    ST_MQ = 5'd5,
    ST_FN = 5'd6,
    ST_FC = 5'd7,
    ST_FP = 5'd8,
    ST_BS = 5'd9,
    ST_INSERT = 5'd10,
    ST_CLIP = 5'd11,
    ST_DL = 5'd12,
    ST_IDLE = 5'd16,
    ST_RECORD = 5'd17,
    ST_START = 5'd18,
    ST_FP_CHECK = 5'd19,
    ST_TAIL = 5'd20,
    ST_CLOSE = 5'd21,
    ST_BREACH = 5'd22,
    ST_ABORTED = 5'd23,
    ST_CLOSE_ERROR = 5'd24,
    ST_ERROR_RECORD = 5'd25,
    ST_TRAILER = 5'd26,
    ST_OPEN = 5'd27
  } state_t;

  state_t state;

  // container slice
  logic [31:0] number;
  logic [31:0] record_total;
  logic [31:0] record_index;
  logic [31:0] ref_start;
  logic [32:0] ref_span;
  logic [39:0] subst;
  logic        error_mode;
  logic        breach_pending;
  logic [7:0]  error_status;
  logic [7:0]  own_status;

  // record fields
  logic [15:0] bf;
  logic [7:0]  cf;
  logic [8:0]  rl;
  logic [31:0] ap_relative;
  logic [24:0] ap_delta;
  logic        ap_add;
  logic [7:0]  mq;
  logic [8:0]  features_left;
  logic [7:0]  feature_code;
  logic [9:0]  feature_position;
  logic [9:0]  cursor;
  logic        clip_at_start;
  logic [32:0] ref_relative;
  logic [31:0] ref_position;

  // alignment position after the delta
  // sums of 32 bits here are split at bit 16, with both upper results formed
  // ahead, because synthesis built them as long carry chains
  logic [32:0] ap_sum;
  logic [16:0] ap_low;
  logic [16:0] ap_high;
  logic [16:0] ap_high_carry;

  assign ap_low = {1'b0, ap_relative[15:0]} + {1'b0, ap_delta[15:0]};
  assign ap_high = {1'b0, ap_relative[31:16]} + {8'd0, ap_delta[24:16]};
  assign ap_high_carry = {1'b0, ap_relative[31:16]} + {8'd0, ap_delta[24:16]} + 17'd1;
  assign ap_sum = {ap_low[16] ? ap_high_carry : ap_high, ap_low[15:0]};

  // read position behind ap_relative, clocked only in ST_FN
  // ap_relative changes at the end of the first cycle in ST_MQ, and every
  // record that reaches ST_START or ST_CLOSE, the only readers, passes at
  // least one cycle in ST_FN after that
  logic [31:0] read_position;
  logic [16:0] read_low;
  logic [15:0] read_high;
  logic [15:0] read_high_carry;
  logic        read_clock;

  assign read_low = {1'b0, ref_start[15:0]} + {1'b0, ap_relative[15:0]};
  assign read_high = ref_start[31:16] + ap_relative[31:16];
  assign read_high_carry = ref_start[31:16] + ap_relative[31:16] + 16'd1;

  crd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == ST_FN),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_position <= {read_low[16] ? read_high_carry : read_high, read_low[15:0]};
  end

  settled_read_position : assert property (@(posedge clk) disable iff (!rst_n)
    (state == ST_START) |-> ($past(state, 1) != ST_AP && $past(state, 2) != ST_AP));

  // symbol of the current field
  logic [3:0]  series;
  logic        itf8_state;
  logic        byte_state;
  logic        symbol_present;
  logic        symbol_bad;
  logic [7:0]  symbol_byte;

  assign series = state[3:0];
  assign itf8_state = (state == ST_BF) || (state == ST_CF) || (state == ST_RL) || (state == ST_AP)
                      || (state == ST_MQ) || (state == ST_FN) || (state == ST_FP) || (state == ST_DL);
  assign byte_state = (state == ST_FC) || (state == ST_BS) || (state == ST_INSERT) || (state == ST_CLIP);

  // codes 14 and 15 are never a series state
  always_comb begin
    symbol_present = 1'b0;
    symbol_bad = 1'b0;
    symbol_byte = 8'd0;
    for (int index = 0; index < 14; index++) begin
      if (series == 4'(index)) begin
        symbol_present = symbol_valid[index];
        symbol_bad = symbol_error[index];
        symbol_byte = symbol_data[index];
      end
    end
  end

  // itf8 fields
  logic        itf8_complete;
  logic [31:0] itf8_value;
  logic        itf8_take;

  assign itf8_take = itf8_state && symbol_present && !symbol_bad;

  crd_itf8 u_itf8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (!itf8_state),
    .take      (itf8_take),
    .byte_data (symbol_byte),
    .complete  (itf8_complete),
    .value     (itf8_value)
  );

  // queues to the builder, the fetch and the packer
  logic        command_push;
  logic        command_window;
  logic [2:0]  command_op;
  logic [31:0] command_position;
  logic [8:0]  command_argument;
  logic        command_full;
  logic        command_valid;
  logic [43:0] command_head;
  logic        command_pop;

  logic        range_push;
  logic        range_window;
  logic [25:0] range_first;
  logic [25:0] range_last;
  logic        range_full;
  logic        range_valid;
  logic [51:0] range_head;
  logic        range_ready;

  logic         info_push;
  logic [129:0] info_entry;
  logic         info_full;

  // the run pushes come at the end of the span arithmetic, so the entry
  // gates open on the states that can push
  assign command_window = (state == ST_START) || (state == ST_FP_CHECK) || (state == ST_TAIL) || (state == ST_BS)
                          || (state == ST_INSERT) || (state == ST_CLIP) || (state == ST_CLOSE)
                          || (state == ST_CLOSE_ERROR);
  assign range_window = (state == ST_FP_CHECK) || (state == ST_TAIL) || (state == ST_BS);

  crd_small_fifo #(.WIDTH(44), .DEPTH(8), .LATE_PUSH(1'b1)) u_command_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (command_push),
    .push_window (command_window),
    .push_data   ({command_op, command_position, command_argument}),
    .full        (command_full),
    .pop_valid   (command_valid),
    .pop_data    (command_head),
    .pop         (command_pop)
  );

  crd_small_fifo #(.WIDTH(52), .DEPTH(4), .LATE_PUSH(1'b1)) u_range_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (range_push),
    .push_window (range_window),
    .push_data   ({range_first, range_last}),
    .full        (range_full),
    .pop_valid   (range_valid),
    .pop_data    (range_head),
    .pop         (range_valid && range_ready)
  );

  crd_small_fifo #(.WIDTH(130), .DEPTH(2)) u_info_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (info_push),
    .push_window (info_push),
    .push_data   (info_entry),
    .full        (info_full),
    .pop_valid   (info_valid),
    .pop_data    (info_data),
    .pop         (info_valid && info_ready)
  );

  // reference words and bases
  logic         word_valid;
  logic [25:0]  word_tag;
  logic [255:0] word_data;
  logic         word_pop;
  logic         word_bad;
  logic         fetch_idle;
  logic         builder_idle;
  logic         low_update;
  logic [31:0]  low_position;

  crd_ref_fetch u_ref_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window_base    (window_base),
    .range_valid    (range_valid),
    .range_first    (range_head[51:26]),
    .range_last     (range_head[25:0]),
    .range_ready    (range_ready),
    .ref_req_valid  (ref_req_valid),
    .ref_req_word   (ref_req_word),
    .ref_req_credit (ref_req_credit),
    .ref_rsp_valid  (ref_rsp_valid),
    .ref_rsp_data   (ref_rsp_data),
    .ref_rsp_bad    (ref_rsp_bad),
    .word_valid     (word_valid),
    .word_tag       (word_tag),
    .word_bad       (word_bad),
    .word_data      (word_data),
    .word_pop       (word_pop),
    .idle           (fetch_idle)
  );

  crd_base_builder u_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_op       (command_head[43:41]),
    .command_position (command_head[40:9]),
    .command_argument (command_head[8:0]),
    .command_pop      (command_pop),
    .subst            (subst),
    .word_valid       (word_valid),
    .word_tag         (word_tag),
    .word_bad         (word_bad),
    .word_data        (word_data),
    .word_pop         (word_pop),
    .low_update       (low_update),
    .low_position     (low_position),
    .read_built       (read_built),
    .read_page_bad    (read_page_bad),
    .read_entry       (read_entry),
    .read_bases       (read_bases),
    .read_release     (read_release),
    .idle             (builder_idle)
  );

  // low word of the read being built, clamped to the span
  logic [31:0] span_end;
  logic        low_clamped_valid;
  logic [31:0] low_clamped;
  logic        low_stage_valid;
  logic [23:0] low_stage_word;

  logic [16:0] span_low;
  logic [15:0] span_high;
  logic [15:0] span_high_carry;

  assign span_low = {1'b0, ref_start[15:0]} + {1'b0, ref_span[15:0]};
  assign span_high = ref_start[31:16] + ref_span[31:16];
  assign span_high_carry = ref_start[31:16] + ref_span[31:16] + 16'd1;

  // the span end is formed once per slice, in ST_OPEN, right behind the
  // load of ref_start and ref_span
  logic span_clock;

  crd_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (state == ST_OPEN),
    .test_enable (scan_en),
    .gated_clk   (span_clock)
  );

  always_ff @(posedge span_clock) begin
    span_end <= {span_low[16] ? span_high_carry : span_high, span_low[15:0]};
  end

  // window base, static while enabled, copied here next to its subtraction
  // both stages load only behind their valid, which is all that reads them
  logic [23:0] low_base;
  logic        clamp_clock;
  logic        low_stage_clock;

  crd_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (low_update),
    .test_enable (scan_en),
    .gated_clk   (clamp_clock)
  );

  always_ff @(posedge clamp_clock) begin
    low_base <= window_base;
    low_clamped <= (low_position > span_end) ? span_end : low_position;
  end

  crd_clock_gate u_low_stage_gate (
    .clk         (clk),
    .enable      (low_clamped_valid),
    .test_enable (scan_en),
    .gated_clk   (low_stage_clock)
  );

  always_ff @(posedge low_stage_clock) begin
    low_stage_word <= low_clamped[29:6] - low_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_clamped_valid <= 1'b0;
      low_stage_valid <= 1'b0;
    end else begin
      low_clamped_valid <= low_update;
      low_stage_valid <= low_clamped_valid;
    end
  end

  // inserted and clipped bases
  function automatic logic [3:0] base_code(input logic [7:0] letter);
    case (letter)
      "A", "a": base_code = 4'd1;
      "C", "c": base_code = 4'd2;
      "G", "g": base_code = 4'd4;
      "T", "t": base_code = 4'd8;
      default: base_code = 4'd15;
    endcase
  endfunction

  // record parser
  logic        abort_seen;
  logic        room_command;
  logic        room_reference;

  assign abort_seen = slice_abort || error_mode;
  assign room_command = !command_full;
  assign room_reference = !command_full && !range_full;

  // next feature, or the tail of the read after the last one
  state_t     feature_state;
  logic [8:0] features_after;

  assign feature_state = (features_left == 9'd0) ? ST_TAIL : ST_FC;
  assign features_after = (features_left == 9'd0) ? 9'd0 : features_left - 9'd1;

  // reference run up to the feature, or to the end of the read
  logic        position_bad;
  logic        run_needed;
  logic [8:0]  run_count;
  logic [32:0] run_end;
  logic        run_over;
  logic [31:0] run_last_position;

  assign position_bad = (feature_position > {1'b0, rl}) || (feature_position < cursor);
  assign run_needed = (state == ST_TAIL) ? (cursor <= {1'b0, rl}) : (feature_position > cursor);
  assign run_count = (state == ST_TAIL) ? 9'({1'b0, rl} + 10'd1 - cursor) : 9'(feature_position - cursor);
  assign run_end = ref_relative + 33'(run_count);
  assign run_over = (run_end > ref_span);
  assign run_last_position = ref_position + 32'(run_count) - 32'd1;

  // room for a substitution, which always follows ST_FP_CHECK
  logic reference_left;

  always_ff @(posedge clk) begin
    if (state == ST_FP_CHECK) begin
      reference_left <= run_needed ? (run_end < ref_span) : (ref_relative < ref_span);
    end
  end

  // a deletion may carry the read past the span without a base taken there
  logic reference_overrun;

  always_ff @(posedge clk) begin
    if (state == ST_TAIL) begin
      reference_overrun <= !run_needed && (ref_relative != {1'b0, ap_relative}) && (ref_relative > ref_span);
    end
  end

  always_comb begin
    command_push = 1'b0;
    command_op = OP_END;
    command_position = ref_position;
    command_argument = run_count;
    range_push = 1'b0;
    range_first = ref_position[31:6];
    range_last = run_last_position[31:6];
    info_push = 1'b0;
    info_entry = {2'b00, KIND_ERROR, error_status, 16'd0, 32'd0, 16'd0, 8'd0, 8'd0, record_index};
    case (state)
      ST_START: begin
        command_push = room_command;
        command_op = OP_START;
        command_position = read_position;
      end
      ST_FP_CHECK, ST_TAIL: begin
        if (run_needed && !run_over && !(state == ST_FP_CHECK && position_bad)) begin
          command_push = room_reference;
          command_op = OP_RUN;
          range_push = room_reference;
        end
      end
      ST_BS: begin
        if (symbol_present && !symbol_bad && symbol_byte < 8'd4 && reference_left) begin
          command_push = room_reference;
          command_op = OP_SUB;
          command_argument = {7'd0, symbol_byte[1:0]};
          range_push = room_reference;
          range_last = ref_position[31:6];
        end
      end
      ST_INSERT, ST_CLIP: begin
        if (symbol_present && !symbol_bad && symbol_byte != 8'd0 && cursor <= {1'b0, rl}) begin
          command_push = room_command;
          command_op = OP_LIT;
          command_argument = {5'd0, base_code(symbol_byte)};
        end
      end
      ST_CLOSE: begin
        command_push = room_command && !info_full && !reference_overrun;
        command_op = OP_END;
        info_push = room_command && !info_full && !reference_overrun;
        info_entry = {2'b01, KIND_READ, 8'd0, 7'd0, rl, read_position, bf, mq, cf, record_index};
      end
      ST_CLOSE_ERROR: begin
        command_push = room_command && !info_full;
        command_op = OP_END;
        info_push = room_command && !info_full;
        info_entry = {breach_pending, 1'b1, KIND_ERROR, error_status, 16'd0, 32'd0, 16'd0, 8'd0, 8'd0, record_index};
      end
      ST_ERROR_RECORD: begin
        info_push = !info_full;
      end
      ST_TRAILER: begin
        info_push = slice_blocks_done && builder_idle && fetch_idle && !command_valid && packer_idle && !info_valid;
        info_entry = {2'b00, KIND_TRAILER, slice_status | own_status, 16'd0, number, 32'd0, record_total};
      end
      default: ;
    endcase
  end

  // each series decides its own pop, away from the symbol select
  // a bad symbol is taken too, it ends the record
  always_comb begin
    symbol_ready = '0;
    for (int index = 1; index < 14; index++) begin
      if (state == state_t'(index)) begin
        case (state_t'(index))
          ST_BS: symbol_ready[index] = symbol_valid[index] && (symbol_error[index] || symbol_data[index] >= 8'd4
                                       || !reference_left || room_reference);
          ST_INSERT, ST_CLIP: symbol_ready[index] = symbol_valid[index] && (symbol_error[index]
                                                    || symbol_data[index] == 8'd0 || cursor > {1'b0, rl}
                                                    || room_command);
          default: symbol_ready[index] = symbol_valid[index];
        endcase
      end
    end
  end

  // a bad symbol in a series state sends the parser to ST_BREACH, so the
  // gated fields below take a byte only without an error
  logic symbol_taken;
  logic slice_load;

  assign symbol_taken = symbol_present && !symbol_bad;
  assign slice_load = (state == ST_IDLE) && slice_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      error_mode <= 1'b0;
      breach_pending <= 1'b0;
      ap_add <= 1'b0;
      own_status <= 8'd0;
      slice_done <= 1'b0;
      ref_low_valid <= 1'b0;
    end else begin
      slice_done <= 1'b0;
      ap_add <= 1'b0;

      if (packer_breach) begin
        own_status[STATUS_BOUND] <= 1'b1;
        error_mode <= 1'b1;
      end
      if (packer_page_sent) begin
        own_status[STATUS_REFERENCE] <= 1'b1;
      end

      // a symbol that never comes after an abort closes the record
      if ((itf8_state || byte_state) && !symbol_present && abort_seen) begin
        state <= ST_ABORTED;
      end else if ((itf8_state || byte_state) && symbol_present && symbol_bad) begin
        state <= ST_BREACH;
      end else begin
        case (state)
          ST_IDLE: begin
            if (slice_start) begin
              state <= ST_OPEN;
              error_mode <= slice_abort;
              own_status <= 8'd0;
            end
          end
          ST_OPEN: begin
            ref_low_valid <= 1'b1;
            state <= ST_RECORD;
          end
          ST_RECORD: begin
            if (record_index == record_total) begin
              state <= ST_TRAILER;
            end else if (error_mode) begin
              state <= ST_ERROR_RECORD;
            end else begin
              state <= ST_BF;
            end
          end
          ST_BF: begin
            if (itf8_complete) begin
              state <= ST_CF;
            end
          end
          ST_CF: begin
            if (itf8_complete) begin
              state <= ST_RL;
            end
          end
          ST_RL: begin
            if (itf8_complete) begin
              state <= (itf8_value == 32'd0 || itf8_value > MAX_READ_LENGTH) ? ST_BREACH : ST_AP;
            end
          end
          ST_AP: begin
            if (itf8_complete) begin
              if (itf8_value > 32'h0100_0000) begin
                state <= ST_BREACH;
              end else begin
                ap_add <= 1'b1;
                state <= ST_MQ;
              end
            end
          end
          ST_MQ: begin
            if (itf8_complete) begin
              state <= ST_FN;
            end
          end
          ST_FN: begin
            if (itf8_complete) begin
              state <= (itf8_value > MAX_READ_LENGTH) ? ST_BREACH : ST_START;
            end
          end
          ST_START: begin
            if (room_command) begin
              state <= feature_state;
            end
          end
          ST_FC: begin
            if (symbol_present) begin
              state <= (symbol_byte == "X" || symbol_byte == "I" || symbol_byte == "D" || symbol_byte == "S")
                       ? ST_FP : ST_BREACH;
            end
          end
          ST_FP: begin
            if (itf8_complete) begin
              state <= (itf8_value > MAX_READ_LENGTH) ? ST_BREACH : ST_FP_CHECK;
            end
          end
          ST_FP_CHECK: begin
            clip_at_start <= (feature_position == 10'd1);
            if (position_bad || (run_needed && run_over)) begin
              state <= ST_BREACH;
            end else if (!run_needed || room_reference) begin
              case (feature_code)
                "X": state <= ST_BS;
                "D": state <= ST_DL;
                "I": state <= ST_INSERT;
                default: state <= ST_CLIP;
              endcase
            end
          end
          ST_BS: begin
            if (symbol_present) begin
              if (symbol_byte >= 8'd4 || !reference_left) begin
                state <= ST_BREACH;
              end else if (room_reference) begin
                state <= feature_state;
              end
            end
          end
          ST_INSERT, ST_CLIP: begin
            if (symbol_present) begin
              if (symbol_byte == 8'd0) begin
                // soft clips only at either end of the read
                if (state == ST_CLIP && !clip_at_start && cursor != {1'b0, rl} + 10'd1) begin
                  state <= ST_BREACH;
                end else begin
                  state <= feature_state;
                end
              end else if (cursor > {1'b0, rl}) begin
                state <= ST_BREACH;
              end
            end
          end
          ST_DL: begin
            if (itf8_complete) begin
              state <= (itf8_value > MAX_READ_LENGTH) ? ST_BREACH : feature_state;
            end
          end
          ST_TAIL: begin
            if (run_needed && run_over) begin
              state <= ST_BREACH;
            end else if (!run_needed || room_reference) begin
              state <= ST_CLOSE;
            end
          end
          ST_CLOSE: begin
            if (reference_overrun) begin
              state <= ST_BREACH;
            end else if (room_command && !info_full) begin
              state <= ST_RECORD;
            end
          end
          ST_BREACH: begin
            if (!error_mode) begin
              breach_pending <= 1'b1;
              error_mode <= 1'b1;
            end
            state <= ST_CLOSE_ERROR;
          end
          ST_ABORTED: begin
            error_mode <= 1'b1;
            state <= ST_CLOSE_ERROR;
          end
          ST_CLOSE_ERROR: begin
            if (room_command && !info_full) begin
              breach_pending <= 1'b0;
              state <= ST_RECORD;
            end
          end
          ST_ERROR_RECORD: begin
            if (!info_full) begin
              state <= ST_RECORD;
            end
          end
          ST_TRAILER: begin
            if (info_push) begin
              slice_done <= 1'b1;
              ref_low_valid <= 1'b0;
              state <= ST_IDLE;
            end
          end
          default: state <= ST_IDLE;
        endcase
      end
    end
  end

  // every record has left the packer, so no series is read again and the
  // lanes can drain the symbols that no record took
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_records_done <= 1'b0;
    end else begin
      slice_records_done <= (state == ST_TRAILER) && builder_idle && fetch_idle && !command_valid && packer_idle
                         && !info_valid;
    end
  end

  // container slice
  logic slice_clock;

  crd_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_load),
    .test_enable (scan_en),
    .gated_clk   (slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    number <= slice_number;
    record_total <= slice_records;
    ref_start <= slice_ref_start;
    ref_span <= {1'b0, slice_ref_span};
    subst <= slice_subst;
  end

  // error status, first cause of the slice
  logic status_clock;

  crd_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (slice_load || packer_breach || state == ST_BREACH || state == ST_ABORTED),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (rst_n) begin
      if (packer_breach && !error_mode) begin
        error_status <= BOUND_STATUS;
      end
      if (slice_load) begin
        error_status <= slice_status & STATUS_ABORT_MASK;
      end else if (state == ST_BREACH && !error_mode) begin
        error_status <= BOUND_STATUS;
      end else if (state == ST_ABORTED && !error_mode) begin
        error_status <= slice_status & STATUS_ABORT_MASK;
      end
    end
  end

  // record count
  logic index_clock;

  crd_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (slice_load || state == ST_CLOSE || state == ST_CLOSE_ERROR || state == ST_ERROR_RECORD),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge index_clock) begin
    if (rst_n) begin
      if (slice_load) begin
        record_index <= 32'd0;
      end else if ((state == ST_CLOSE && !reference_overrun && room_command && !info_full)
                   || (state == ST_CLOSE_ERROR && room_command && !info_full)
                   || (state == ST_ERROR_RECORD && !info_full)) begin
        record_index <= record_index + 32'd1;
      end
    end
  end

  // alignment position, cleared per slice and added a cycle after ST_AP
  // the sum saturates on its carry
  logic position_clock;

  crd_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (ap_add || slice_load),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (rst_n) begin
      if (slice_load) begin
        ap_relative <= 32'd0;
      end else if (ap_add) begin
        ap_relative <= ap_sum[32] ? 32'hffff_ffff : ap_sum[31:0];
      end
    end
  end

  // low word of the reference still needed
  logic low_clock;

  crd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_stage_valid || state == ST_OPEN || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    if (!rst_n) begin
      ref_low_word <= 24'd0;
    end else if (state == ST_OPEN) begin
      ref_low_word <= (ref_start[31:6] < {2'b00, window_base}) ? 24'd0 : ref_start[29:6] - window_base;
    end else if (low_stage_valid && low_stage_word > ref_low_word) begin
      ref_low_word <= low_stage_word;
    end
  end

  // record header fields, each clocked only in the state of its series
  logic bf_clock;
  logic cf_clock;
  logic rl_clock;
  logic ap_clock;
  logic mq_clock;

  crd_clock_gate u_bf_gate (.clk (clk), .enable (state == ST_BF), .test_enable (scan_en), .gated_clk (bf_clock));
  crd_clock_gate u_cf_gate (.clk (clk), .enable (state == ST_CF), .test_enable (scan_en), .gated_clk (cf_clock));
  crd_clock_gate u_rl_gate (.clk (clk), .enable (state == ST_RL), .test_enable (scan_en), .gated_clk (rl_clock));
  crd_clock_gate u_ap_gate (.clk (clk), .enable (state == ST_AP), .test_enable (scan_en), .gated_clk (ap_clock));
  crd_clock_gate u_mq_gate (.clk (clk), .enable (state == ST_MQ), .test_enable (scan_en), .gated_clk (mq_clock));

  always_ff @(posedge bf_clock) begin
    if (rst_n && itf8_complete) begin
      bf <= itf8_value[15:0];
    end
  end

  always_ff @(posedge cf_clock) begin
    if (rst_n && itf8_complete) begin
      cf <= itf8_value[7:0];
    end
  end

  always_ff @(posedge rl_clock) begin
    if (rst_n && itf8_complete) begin
      rl <= itf8_value[8:0];
    end
  end

  always_ff @(posedge ap_clock) begin
    if (rst_n && itf8_complete && itf8_value <= 32'h0100_0000) begin
      ap_delta <= itf8_value[24:0];
    end
  end

  always_ff @(posedge mq_clock) begin
    if (rst_n && itf8_complete) begin
      mq <= itf8_value[7:0];
    end
  end

  // features, clocked in the states that count or read them
  logic feature_clock;

  crd_clock_gate u_feature_gate (
    .clk         (clk),
    .enable      ((state == ST_FN) || (state == ST_START) || (state == ST_FC) || (state == ST_FP) || (state == ST_BS)
                  || (state == ST_INSERT) || (state == ST_CLIP) || (state == ST_DL)),
    .test_enable (scan_en),
    .gated_clk   (feature_clock)
  );

  always_ff @(posedge feature_clock) begin
    if (rst_n) begin
      case (state)
        ST_FN: begin
          if (itf8_complete) begin
            features_left <= itf8_value[8:0];
          end
        end
        ST_START: begin
          if (room_command) begin
            feature_position <= 10'd0;
            features_left <= features_after;
          end
        end
        ST_FC: begin
          if (symbol_taken) begin
            feature_code <= symbol_byte;
          end
        end
        ST_FP: begin
          if (itf8_complete) begin
            feature_position <= feature_position + itf8_value[9:0];
          end
        end
        ST_BS: begin
          if (symbol_taken && symbol_byte < 8'd4 && reference_left && room_reference) begin
            features_left <= features_after;
          end
        end
        ST_INSERT, ST_CLIP: begin
          if (symbol_taken && symbol_byte == 8'd0
              && !(state == ST_CLIP && !clip_at_start && cursor != {1'b0, rl} + 10'd1)) begin
            features_left <= features_after;
          end
        end
        ST_DL: begin
          if (itf8_complete) begin
            features_left <= features_after;
          end
        end
        default: ;
      endcase
    end
  end

  // reference walk of the read, clocked in the states that move it
  logic walk_clock;

  crd_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      ((state == ST_START) || (state == ST_FP_CHECK) || (state == ST_BS) || (state == ST_INSERT)
                  || (state == ST_CLIP) || (state == ST_DL) || (state == ST_TAIL)),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (rst_n) begin
      case (state)
        ST_START: begin
          if (room_command) begin
            cursor <= 10'd1;
            ref_relative <= {1'b0, ap_relative};
            ref_position <= read_position;
          end
        end
        ST_FP_CHECK: begin
          if (!position_bad && run_needed && !run_over && room_reference) begin
            ref_relative <= run_end;
            ref_position <= ref_position + 32'(run_count);
            cursor <= feature_position;
          end
        end
        ST_BS: begin
          if (symbol_taken && symbol_byte < 8'd4 && reference_left && room_reference) begin
            ref_relative <= ref_relative + 33'd1;
            ref_position <= ref_position + 32'd1;
            cursor <= cursor + 10'd1;
          end
        end
        ST_INSERT, ST_CLIP: begin
          if (symbol_taken && symbol_byte != 8'd0 && cursor <= {1'b0, rl} && room_command) begin
            cursor <= cursor + 10'd1;
          end
        end
        ST_DL: begin
          if (itf8_complete) begin
            ref_relative <= ref_relative + 33'(itf8_value[8:0]);
            ref_position <= ref_position + 32'(itf8_value[8:0]);
          end
        end
        ST_TAIL: begin
          if (run_needed && !run_over && room_reference) begin
            ref_relative <= run_end;
            ref_position <= ref_position + 32'(run_count);
            cursor <= {1'b0, rl} + 10'd1;
          end
        end
        default: ;
      endcase
    end
  end

endmodule

module crd_base_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         command_valid,
  input  logic [2:0]   command_op,
  input  logic [31:0]  command_position,
  input  logic [8:0]   command_argument,
  output logic         command_pop,
  input  logic [39:0]  subst,

  input  logic         word_valid,
  input  logic [25:0]  word_tag,
  input  logic         word_bad,
  input  logic [255:0] word_data,
  output logic         word_pop,

  output logic         low_update,
  output logic [31:0]  low_position,

  output logic         read_built,
  output logic         read_page_bad,
  input  logic [4:0]   read_entry,
  output logic [31:0]  read_bases,
  input  logic         read_release,

  output logic         idle
);

  localparam logic [2:0] OP_START = 3'd0;
  localparam logic [2:0] OP_RUN = 3'd1;
  localparam logic [2:0] OP_SUB = 3'd2;
  localparam logic [2:0] OP_LIT = 3'd3;
  localparam logic [2:0] OP_END = 3'd4;

  localparam logic [1:0] KIND_COPY = 2'd0;
  localparam logic [1:0] KIND_SUB = 2'd1;
  localparam logic [1:0] KIND_LIT = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // buffer ownership
  logic [1:0] owned;
  logic [1:0] built;
  logic [1:0] page_bad;
  logic       read_bad;
  logic       write_buffer;
  logic       release_buffer;

  // reference run in progress
  logic        run_active;
  logic        run_sub;
  logic [31:0] run_position;
  logic [8:0]  run_left;
  logic [1:0]  run_code;
  logic [8:0]  cursor;

  logic        word_match;
  logic [3:0]  group_room;
  logic [6:0]  word_room;
  logic [8:0]  step;
  logic        issue_run;
  logic        issue_lit;
  logic        issue_end;
  logic        load_run;

  assign word_match = word_valid && (word_tag == run_position[31:6]);
  assign group_room = 4'd8 - {1'b0, cursor[2:0]};
  assign word_room = 7'd64 - {1'b0, run_position[5:0]};

  always_comb begin
    step = run_left;
    if ({5'd0, group_room} < step) begin
      step = {5'd0, group_room};
    end
    if ({2'd0, word_room} < step) begin
      step = {2'd0, word_room};
    end
  end

  assign load_run = command_valid && !run_active && (command_op == OP_RUN || command_op == OP_SUB);
  assign issue_run = run_active && !owned[write_buffer] && word_match;
  assign issue_lit = command_valid && !run_active && command_op == OP_LIT && !owned[write_buffer];
  assign issue_end = command_valid && !run_active && command_op == OP_END && !owned[write_buffer];
  assign word_pop = run_active && word_valid && !word_match;
  assign command_pop = (command_valid && !run_active && (command_op == OP_START || issue_lit || issue_end))
                       || (issue_run && run_left == step);

  // a step takes a command or a reference word; it contains every issue and
  // load of a run but leaves out the tag compare behind word_match
  logic command_start;
  logic builder_step;
  logic step_clock;
  logic start_clock;

  assign command_start = command_valid && !run_active && command_op == OP_START;
  assign builder_step = (command_valid && !run_active) || (run_active && word_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      write_buffer <= 1'b0;
      low_update <= 1'b0;
      read_bad <= 1'b0;
    end else begin
      if (issue_end) begin
        read_bad <= 1'b0;
      end else if (issue_run && word_bad) begin
        read_bad <= 1'b1;
      end
      low_update <= command_start;
      if (load_run) begin
        run_active <= 1'b1;
      end else if (issue_run && run_left == step) begin
        run_active <= 1'b0;
      end
      if (issue_end) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  crd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (builder_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      cursor <= 9'd0;
    end else if (issue_end) begin
      cursor <= 9'd0;
    end else if (issue_run) begin
      cursor <= cursor + step;
    end else if (issue_lit) begin
      cursor <= cursor + 9'd1;
    end
    if (load_run) begin
      run_sub <= (command_op == OP_SUB);
      run_position <= command_position;
      run_left <= (command_op == OP_SUB) ? 9'd1 : command_argument;
      run_code <= command_argument[1:0];
    end else if (issue_run) begin
      run_position <= run_position + 32'(step);
      run_left <= run_left - step;
    end
  end

  crd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    low_position <= command_position;
  end

  // stage 1: sixteen bases around the run position
  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [63:0] stage1_chunk;
  logic [2:0]  stage1_shift;
  logic [3:0]  stage1_count;
  logic [2:0]  stage1_place;
  logic [4:0]  stage1_entry;
  logic [1:0]  stage1_code;
  logic [3:0]  stage1_literal;

  logic [319:0] word_padded;

  assign word_padded = {64'd0, word_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_run || issue_lit || issue_end;
    end
  end

  // stage data is read only behind its valid, so it loads on a step
  always_ff @(posedge step_clock) begin
    stage1_kind <= issue_end ? KIND_END : (issue_lit ? KIND_LIT : (run_sub ? KIND_SUB : KIND_COPY));
    stage1_chunk <= word_padded[32 * run_position[5:3] +: 64];
    stage1_shift <= run_position[2:0];
    stage1_count <= issue_run ? step[3:0] : 4'd1;
    stage1_place <= cursor[2:0];
    stage1_entry <= cursor[7:3];
    stage1_code <= run_code;
    stage1_literal <= command_argument[3:0];
  end

  // stage 2: bases aligned to the run position, substitution
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [31:0] stage2_bases;
  logic [3:0]  stage2_count;
  logic [2:0]  stage2_place;
  logic [4:0]  stage2_entry;

  logic [31:0] aligned;

  assign aligned = 32'(stage1_chunk >> (4 * stage1_shift));

  // a matrix byte holds the code of each base, so it is inverted straight
  // from the matrix register, which keeps the path from the reference word
  // at two muxes. A byte that is no permutation selects the first field
  // that holds the code, or the last field
  function automatic logic [7:0] field_of_code(input logic [7:0] row);
    logic [7:0] result;
    for (int code = 0; code < 4; code++) begin
      if (row[7:6] == 2'(code)) begin
        result[6 - 2 * code +: 2] = 2'd0;
      end else if (row[5:4] == 2'(code)) begin
        result[6 - 2 * code +: 2] = 2'd1;
      end else if (row[3:2] == 2'(code)) begin
        result[6 - 2 * code +: 2] = 2'd2;
      end else begin
        result[6 - 2 * code +: 2] = 2'd3;
      end
    end
    return result;
  endfunction

  logic [39:0] subst_fields;

  for (genvar base = 0; base < 5; base++) begin : g_subst
    assign subst_fields[8 * base +: 8] = field_of_code(subst[8 * base +: 8]);
  end

  function automatic logic [3:0] substitute(input logic [3:0] reference, input logic [1:0] code,
                                            input logic [39:0] matrix);
    logic [2:0] index;
    logic [7:0] row;
    logic [1:0] choice;
    logic [2:0] base_index;
    case (reference)
      4'd1: index = 3'd0;
      4'd2: index = 3'd1;
      4'd4: index = 3'd2;
      4'd8: index = 3'd3;
      default: index = 3'd4;
    endcase
    case (index)
      3'd0: row = matrix[7:0];
      3'd1: row = matrix[15:8];
      3'd2: row = matrix[23:16];
      3'd3: row = matrix[31:24];
      default: row = matrix[39:32];
    endcase
    choice = row[6 - 2 * code +: 2];
    base_index = ({1'b0, choice} < index) ? {1'b0, choice} : {1'b0, choice} + 3'd1;
    case (base_index)
      3'd0: substitute = 4'd1;
      3'd1: substitute = 4'd2;
      3'd2: substitute = 4'd4;
      3'd3: substitute = 4'd8;
      default: substitute = 4'd15;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  logic stage2_clock;

  crd_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_kind <= stage1_kind;
    case (stage1_kind)
      KIND_SUB: stage2_bases <= {28'd0, substitute(aligned[3:0], stage1_code, subst_fields)};
      KIND_LIT: stage2_bases <= {28'd0, stage1_literal};
      default: stage2_bases <= aligned;
    endcase
    stage2_count <= stage1_count;
    stage2_place <= stage1_place;
    stage2_entry <= stage1_entry;
  end

  // stage 3: merge into the group of eight bases
  logic [31:0] group;
  logic        stage3_write;
  logic        stage3_end;
  logic [4:0]  stage3_entry;
  logic        stage3_buffer;
  logic        merge_buffer;
  logic [31:0] merge_mask;

  assign merge_mask = 32'((33'd1 << (4 * stage2_count)) - 33'd1) << (4 * stage2_place);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_write <= 1'b0;
      stage3_end <= 1'b0;
      merge_buffer <= 1'b0;
    end else begin
      stage3_write <= stage2_valid && stage2_kind != KIND_END;
      stage3_end <= stage2_valid && stage2_kind == KIND_END;
      if (stage2_valid && stage2_kind == KIND_END) begin
        merge_buffer <= !merge_buffer;
      end
    end
  end

  logic stage3_clock;

  crd_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    if (stage2_kind != KIND_END) begin
      group <= (group & ~merge_mask) | ((stage2_bases << (4 * stage2_place)) & merge_mask);
    end
    stage3_entry <= stage2_entry;
    stage3_buffer <= merge_buffer;
  end

  // base buffers, one clock gate per group of eight bases
  logic [1:0][31:0][31:0] buffer_bases;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
      logic        entry_clk;
      logic [31:0] bases;

      crd_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage3_write && stage3_buffer == 1'(buffer) && stage3_entry == 5'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        bases <= group;
      end

      assign buffer_bases[buffer][entry] = bases;
    end
  end

  // handover to the packer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= 2'b00;
      built <= 2'b00;
      page_bad <= 2'b00;
      release_buffer <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (read_release && release_buffer == 1'(buffer)) begin
          owned[buffer] <= 1'b0;
          built[buffer] <= 1'b0;
        end else begin
          if (issue_end && write_buffer == 1'(buffer)) begin
            owned[buffer] <= 1'b1;
            page_bad[buffer] <= read_bad;
          end
          if (stage3_end && stage3_buffer == 1'(buffer)) begin
            built[buffer] <= 1'b1;
          end
        end
      end
      if (read_release) begin
        release_buffer <= !release_buffer;
      end
    end
  end

  assign read_built = built[release_buffer];
  assign read_page_bad = page_bad[release_buffer];
  assign read_bases = buffer_bases[release_buffer][read_entry];

  assign idle = !command_valid && !run_active && !stage1_valid && !stage2_valid && !stage3_write && !stage3_end;

endmodule

module crd_ref_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  window_base,

  input  logic         range_valid,
  input  logic [25:0]  range_first,
  input  logic [25:0]  range_last,
  output logic         range_ready,

  output logic         ref_req_valid,
  output logic [23:0]  ref_req_word,
  input  logic         ref_req_credit,
  input  logic         ref_rsp_valid,
  input  logic [255:0] ref_rsp_data,
  input  logic         ref_rsp_bad,

  output logic         word_valid,
  output logic [25:0]  word_tag,
  output logic         word_bad,
  output logic [255:0] word_data,
  input  logic         word_pop,

  output logic         idle
);

  localparam int SLOTS = 4;

  // port registers
  logic         credit_in;
  logic         response_valid;
  logic [255:0] response_data;
  logic         response_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      credit_in <= ref_req_credit;
      response_valid <= ref_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= ref_rsp_data;
    response_bad <= ref_rsp_bad;
  end

  // word walk over the current range
  logic        walk_active;
  logic [25:0] walk_word;
  logic [23:0] walk_offset;
  logic [25:0] walk_last;
  logic [25:0] last_requested;
  logic        last_requested_valid;
  logic [2:0]  in_flight;
  logic [2:0]  credits;
  logic [2:0]  allocated;
  logic [1:0]  allocate_pointer;
  logic [1:0]  fill_pointer;
  logic [1:0]  head_pointer;
  logic        duplicate;
  logic        request;
  logic        walk_step;

  logic [SLOTS-1:0][25:0]  slot_tag;
  logic [SLOTS-1:0]        slot_arrived;
  logic [SLOTS-1:0]        slot_bad;
  logic [SLOTS-1:0][255:0] slot_data;

  // a word equal to the one requested last is still held at the head
  assign duplicate = last_requested_valid && (walk_word == last_requested);
  assign request = walk_active && !duplicate && (credits != 3'd0) && (allocated != 3'(SLOTS));
  assign walk_step = walk_active && (duplicate || request);
  assign range_ready = !walk_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      last_requested_valid <= 1'b0;
      in_flight <= 3'd0;
      credits <= 3'd4;
      allocated <= 3'd0;
      allocate_pointer <= 2'd0;
      fill_pointer <= 2'd0;
      head_pointer <= 2'd0;
      slot_arrived <= '0;
      ref_req_valid <= 1'b0;
    end else begin
      if (!walk_active && range_valid) begin
        walk_active <= 1'b1;
      end else if (walk_step && walk_word == walk_last) begin
        walk_active <= 1'b0;
      end

      ref_req_valid <= request;
      in_flight <= in_flight + 3'(request) - 3'(response_valid);
      if (request) begin
        last_requested_valid <= 1'b1;
        allocate_pointer <= allocate_pointer + 2'd1;
      end
      credits <= credits - 3'(request) + 3'(credit_in);
      allocated <= allocated + 3'(request) - 3'(word_pop);

      if (response_valid) begin
        fill_pointer <= fill_pointer + 2'd1;
      end
      if (word_pop) begin
        head_pointer <= head_pointer + 2'd1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (response_valid && fill_pointer == 2'(slot)) begin
          slot_arrived[slot] <= 1'b1;
        end else if (word_pop && head_pointer == 2'(slot)) begin
          slot_arrived[slot] <= 1'b0;
        end
      end
    end
  end

  // the word within the window steps with the walk, away from the request
  logic walk_load;
  logic walk_clock;
  logic request_clock;

  assign walk_load = !walk_active && range_valid;

  crd_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load || walk_step),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (walk_load) begin
      walk_word <= range_first;
      walk_offset <= range_first[23:0] - window_base;
      walk_last <= range_last;
    end else begin
      walk_word <= walk_word + 26'd1;
      walk_offset <= walk_offset + 24'd1;
    end
  end

  crd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    last_requested <= walk_word;
    ref_req_word <= walk_offset;
  end

  // word slots, the tag clocked on the request and the word on its response
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         tag_clk;
    logic [25:0]  tag;
    logic         slot_clk;
    logic [255:0] data;
    logic         bad;

    crd_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (request && allocate_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= walk_word;
    end

    crd_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_valid && fill_pointer == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= response_data;
      bad <= response_bad;
    end

    assign slot_tag[slot] = tag;
    assign slot_data[slot] = data;
    assign slot_bad[slot] = bad;
  end

  assign word_valid = slot_arrived[head_pointer];
  assign word_tag = slot_tag[head_pointer];
  assign word_bad = slot_bad[head_pointer];
  assign word_data = slot_data[head_pointer];

  assign idle = !walk_active && !range_valid && (in_flight == 3'd0);

endmodule

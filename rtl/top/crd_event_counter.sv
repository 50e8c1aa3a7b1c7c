module crd_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  // the count is split at bit 16, and the upper half steps when the lower
  // one wraps, so no carry runs through all 32 bits
  logic [15:0] low_next;
  logic [15:0] high_next;
  logic        step;
  logic        low_clock;
  logic        high_clock;

  assign low_next = count[15:0] + 16'd1;
  assign high_next = count[31:16] + 16'd1;
  assign step = event_pulse && count != '1;

  // each half has its own gate, the upper one opens only on a wrap
  crd_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || step),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  crd_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || (step && count[15:0] == '1)),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  // an event in the clearing cycle is kept
  always_ff @(posedge low_clock) begin
    if (!rst_n) begin
      count[15:0] <= '0;
    end else if (clear) begin
      count[15:0] <= 16'(event_pulse);
    end else begin
      count[15:0] <= low_next;
    end
  end

  always_ff @(posedge high_clock) begin
    if (!rst_n || clear) begin
      count[31:16] <= '0;
    end else begin
      count[31:16] <= high_next;
    end
  end

endmodule

module crd_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  // the count is split at bit 16, and the upper half steps when the lower
  // one wraps, so no carry runs through all 32 bits
  logic [15:0] low_next;
  logic [15:0] high_next;

  assign low_next = count[15:0] + 16'd1;
  assign high_next = count[31:16] + 16'd1;

  // an event in the clearing cycle is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(event_pulse);
    end else if (event_pulse && count != '1) begin
      count[15:0] <= low_next;
      if (count[15:0] == '1) begin
        count[31:16] <= high_next;
      end
    end
  end

endmodule

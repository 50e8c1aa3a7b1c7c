module crd_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // inclusive prefix or, bit i is set when any bit 0 to i is set
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  function automatic logic [WIDTH-1:0] first_set(input logic [WIDTH-1:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;

  assign masked = request & above_last;
  assign grant = (|masked) ? first_set(masked) : first_set(request);

  // the slot after the last grant has the highest priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (advance && (|request)) begin
      above_last <= prefix_or(grant) << 1;
    end
  end

endmodule

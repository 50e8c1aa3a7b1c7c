module crd_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  // an event in the clearing cycle is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(event_pulse);
    end else if (event_pulse && count != '1) begin
      count <= count + 32'd1;
    end
  end

endmodule

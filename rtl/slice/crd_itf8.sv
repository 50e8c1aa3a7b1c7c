module crd_itf8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        take,
  input  logic [7:0]  byte_data,
  output logic        complete,
  output logic [31:0] value
);

  logic [2:0]  count;
  logic [2:0]  length;
  logic [31:0] partial;

  // length and payload of the first byte
  logic [2:0]  first_length;
  logic [31:0] first_value;

  always_comb begin
    if (!byte_data[7]) begin
      first_length = 3'd1;
      first_value = {25'd0, byte_data[6:0]};
    end else if (!byte_data[6]) begin
      first_length = 3'd2;
      first_value = {26'd0, byte_data[5:0]};
    end else if (!byte_data[5]) begin
      first_length = 3'd3;
      first_value = {27'd0, byte_data[4:0]};
    end else if (!byte_data[4]) begin
      first_length = 3'd4;
      first_value = {28'd0, byte_data[3:0]};
    end else begin
      first_length = 3'd5;
      first_value = {28'd0, byte_data[3:0]};
    end
  end

  // value with this byte, complete when it is the last one
  always_comb begin
    if (count == 3'd0) begin
      value = first_value;
      complete = take && (first_length == 3'd1);
    end else if (count == 3'd4) begin
      // the fifth byte brings only its low four bits
      value = {partial[27:0], byte_data[3:0]};
      complete = take;
    end else begin
      value = {partial[23:0], byte_data};
      complete = take && (count + 3'd1 == length);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || complete) begin
      count <= 3'd0;
    end else if (take) begin
      count <= count + 3'd1;
    end
  end

  logic take_clock;

  crd_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clock)
  );

  always_ff @(posedge take_clock) begin
    if (count == 3'd0) begin
      length <= first_length;
    end
    partial <= value;
  end

endmodule

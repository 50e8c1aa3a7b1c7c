module crd_skid #(
  parameter int WIDTH = 129,
  parameter bit GATE_OUTPUT = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             output_free;
  logic [WIDTH-1:0] next_data;

  // out_ready arrives late, so it steers only the output load and the skid
  // valid; the skid data follows the input whenever the skid is empty
  assign in_ready = ~skid_valid;
  assign output_free = out_ready | ~out_valid;
  assign next_data = skid_valid ? skid_data : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // output register, on the free clock where out_ready is a port
  if (GATE_OUTPUT) begin : g_output_gated
    logic output_clock;

    crd_clock_gate u_output_gate (.clk (clk), .enable (output_free), .test_enable (scan_en), .gated_clk (output_clock));

    always_ff @(posedge output_clock) begin
      out_data <= next_data;
    end
  end else begin : g_output_free
    always_ff @(posedge clk) begin
      if (output_free) begin
        out_data <= next_data;
      end
    end
  end

  // skid register, read only while skid_valid is set
  logic skid_clock;

  crd_clock_gate u_skid_gate (.clk (clk), .enable (in_valid & ~skid_valid), .test_enable (scan_en), .gated_clk (skid_clock));

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule

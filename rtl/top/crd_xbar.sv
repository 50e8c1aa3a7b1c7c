module crd_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        bank_valid,
  input  logic [7:0][1:0]   bank_slice,
  input  logic [7:0]        bank_bad,
  input  logic [7:0][255:0] bank_data,

  output logic [3:0]        rsp_valid,
  output logic [3:0]        rsp_bad,
  output logic [3:0][255:0] rsp_data
);

  // at most one bank holds a read of a given slice in any cycle
  logic [3:0][7:0]   select;
  logic [3:0]        select_valid;
  logic [3:0]        select_bad;
  logic [3:0][255:0] select_data;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      select_bad[slice] = 1'b0;
      select_data[slice] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        select[slice][bank] = bank_valid[bank] && (bank_slice[bank] == 2'(slice));
        select_bad[slice] = select_bad[slice] | (select[slice][bank] & bank_bad[bank]);
        select_data[slice] = select_data[slice] | (select[slice][bank] ? bank_data[bank] : 256'h0);
      end
      select_valid[slice] = |select[slice];
    end
  end

  // crossbar output register, then the return register at the slice port
  logic [3:0]        output_valid;
  logic [3:0]        output_bad;
  logic [3:0][255:0] output_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= '0;
      rsp_valid <= '0;
    end else begin
      output_valid <= select_valid;
      rsp_valid <= output_valid;
    end
  end

  // a slice reads its response only under rsp_valid
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic output_clock;
    logic rsp_clock;

    crd_clock_gate u_output_gate (.clk (clk), .enable (select_valid[slice]), .test_enable (scan_en), .gated_clk (output_clock));
    crd_clock_gate u_rsp_gate (.clk (clk), .enable (output_valid[slice]), .test_enable (scan_en), .gated_clk (rsp_clock));

    always_ff @(posedge output_clock) begin
      output_bad[slice] <= select_bad[slice];
      output_data[slice] <= select_data[slice];
    end

    always_ff @(posedge rsp_clock) begin
      rsp_bad[slice] <= output_bad[slice];
      rsp_data[slice] <= output_data[slice];
    end
  end

endmodule

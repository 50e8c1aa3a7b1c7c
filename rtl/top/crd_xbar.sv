module crd_xbar (
  input  logic              clk,
  input  logic              rst_n,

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
    output_bad <= select_bad;
    output_data <= select_data;
    rsp_bad <= output_bad;
    rsp_data <= output_data;
  end

endmodule

module crd_bank_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

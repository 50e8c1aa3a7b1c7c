module crd_bank_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic ram_clock;

  // the array's clock runs only in a cycle with an access
  crd_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clock)
  );

  fakeram7_256x256 u_ram (
    .clk     (ram_clock),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

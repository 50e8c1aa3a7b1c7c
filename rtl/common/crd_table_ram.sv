module crd_table_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [5:0]   row,
  input  logic [767:0] write_data,
  output logic [767:0] read_data
);

  logic ram_clock;

  // the arrays' clock runs only in a cycle with an access
  crd_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clock)
  );

  // three macros side by side hold the 64 cumulative frequencies of a row
  for (genvar part = 0; part < 3; part++) begin : g_part
    fakeram7_64x256 u_ram (
      .clk     (ram_clock),
      .ce_in   (read_enable | write_enable),
      .we_in   (write_enable),
      .addr_in (row),
      .wd_in   (write_data[256*part +: 256]),
      .rd_out  (read_data[256*part +: 256])
    );
  end

endmodule

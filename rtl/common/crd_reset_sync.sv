module crd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic synced_rst_n;

  // assertion and release are both synchronized, because every register
  // behind this has a synchronous reset and must see the edge in one cycle
  crd_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synced_rst_n)
  );

  assign sync_rst_n = scan_mode ? async_rst_n : synced_rst_n;

endmodule

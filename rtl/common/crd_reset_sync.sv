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

  // the test bypass is a kit cell that synthesis keeps. Merged into the
  // logic behind it, the raw reset would reach registers through gates
  // that case analysis on scan_mode can't block.
  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (async_rst_n),
    .B1 (!scan_mode),
    .B2 (synced_rst_n),
    .Y  (sync_rst_n)
  );

endmodule

module crd_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  output logic       core_sync_rst_n,
  output logic       ring_sync_rst_n,
  output logic [3:0] slice_rst_n
);

  logic [3:0] slice_stage;

  crd_reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  crd_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // one pair of stages per slice, placed toward that slice
  always_ff @(posedge core_clk) begin
    slice_stage <= {4{core_sync_rst_n}};
    slice_rst_n <= slice_stage;
  end

endmodule

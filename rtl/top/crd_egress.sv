module crd_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        rec_valid,
  input  logic [3:0][127:0] rec_data,
  input  logic [3:0]        rec_last,
  output logic [3:0]        rec_ready,

  output logic              egr_valid,
  output logic [127:0]      egr_data,
  output logic              egr_last,
  output logic              egr_link_up,
  input  logic              egr_ready
);

  // slice ports
  logic [3:0]        head_valid;
  logic [3:0][128:0] head_beat;
  logic [3:0]        head_ready;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    crd_skid #(.WIDTH(129)) u_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (rec_valid[slice]),
      .in_data   ({rec_last[slice], rec_data[slice]}),
      .in_ready  (rec_ready[slice]),
      .out_valid (head_valid[slice]),
      .out_data  (head_beat[slice]),
      .out_ready (head_ready[slice])
    );
  end

  // whole records, round robin over the slices
  logic [3:0]   arbiter_grant;
  logic [3:0]   selected;
  logic         locked;
  logic [3:0]   locked_slice;
  logic         merge_valid;
  logic [128:0] merge_beat;
  logic         merge_ready;
  logic         transfer;

  crd_round_robin #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (~locked & merge_ready),
    .grant   (arbiter_grant)
  );

  assign selected = locked ? locked_slice : arbiter_grant;
  assign head_ready = selected & {4{merge_ready}};

  always_comb begin
    merge_valid = 1'b0;
    merge_beat = '0;
    for (int slice = 0; slice < 4; slice++) begin
      merge_valid = merge_valid | (selected[slice] & head_valid[slice]);
      merge_beat = merge_beat | (selected[slice] ? head_beat[slice] : 129'h0);
    end
  end

  assign transfer = merge_valid & merge_ready;

  logic lock_clock;

  crd_clock_gate u_lock_gate (.clk (clk), .enable (transfer | ~rst_n), .test_enable (scan_en), .gated_clk (lock_clock));

  always_ff @(posedge lock_clock) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_slice <= '0;
    end else begin
      locked <= ~merge_beat[128];
      locked_slice <= selected;
    end
  end

  // center register, then the east edge
  logic         center_valid;
  logic [128:0] center_beat;
  logic         center_ready;

  crd_skid #(.WIDTH(129)) u_center (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_data   (merge_beat),
    .in_ready  (merge_ready),
    .out_valid (center_valid),
    .out_data  (center_beat),
    .out_ready (center_ready)
  );

  // egr_ready comes straight from the port, so the edge output register stays on the free clock
  crd_skid #(.WIDTH(129), .GATE_OUTPUT(1'b0)) u_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (center_valid),
    .in_data   (center_beat),
    .in_ready  (center_ready),
    .out_valid (egr_valid),
    .out_data  ({egr_last, egr_data}),
    .out_ready (egr_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_link_up <= 1'b0;
    end else begin
      egr_link_up <= 1'b1;
    end
  end

endmodule

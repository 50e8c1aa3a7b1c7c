module crd_lane_compare (
  input  logic [767:0]     row,
  input  logic [63:1]      used,
  input  logic [3:0][11:0] target,
  output logic [63:0]      selected
);

  // slot k starts at field k, and the slots up to the last used one come in
  // decoded; slot 0 is always reached, its field holds the last used slot
  logic [64:0] reached;

  // thermometer of the starts not above the target, which comes in four
  // copies to keep the fanout of each register low
  always_comb begin
    reached[0] = 1'b1;
    reached[64] = 1'b0;
    for (int k = 1; k < 64; k++) begin
      reached[k] = used[k] && (row[12*k +: 12] <= target[k / 16]);
    end
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      selected[k] = reached[k] && !reached[k+1];
    end
  end

endmodule

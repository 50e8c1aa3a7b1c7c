module crd_lane_compare (
  input  logic [767:0] row,
  input  logic [3:0][11:0] target,
  input  logic [11:0]  first_start,
  input  logic [12:0]  row_end,
  input  logic         force_select,
  input  logic [5:0]   forced_slot,
  output logic [5:0]   slot,
  output logic [11:0]  start,
  output logic [12:0]  end_value,
  output logic         no_table
);

  // field 0 holds the last used slot and the no-table mark, the start of
  // slot 0 comes in separately
  logic [5:0]  last_slot;
  logic [63:0] used;
  logic [64:0] reached;
  logic [63:0] selected;
  logic [63:0][11:0] slot_start;
  logic [63:0][12:0] slot_end;

  assign last_slot = row[5:0];
  assign no_table = row[6];

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      used[k] = (6'(k) <= last_slot);
    end
  end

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
    slot_start[0] = force_select ? row[11:0] : first_start;
    for (int k = 1; k < 64; k++) begin
      slot_start[k] = row[12*k +: 12];
    end
    for (int k = 0; k < 63; k++) begin
      slot_end[k] = used[k+1] ? {1'b0, row[12*(k+1) +: 12]} : row_end;
    end
    slot_end[63] = row_end;
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      selected[k] = force_select ? (forced_slot == 6'(k)) : (reached[k] && !reached[k+1]);
    end
  end

  always_comb begin
    slot = 6'd0;
    start = 12'd0;
    end_value = 13'd0;
    for (int k = 0; k < 64; k++) begin
      slot = slot | ({6{selected[k]}} & 6'(k));
      start = start | ({12{selected[k]}} & slot_start[k]);
      end_value = end_value | ({13{selected[k]}} & slot_end[k]);
    end
  end

endmodule

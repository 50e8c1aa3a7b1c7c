module crd_lane_symbol_buffer #(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     push_select,
  input  logic                     push,
  input  logic [7:0]               push_data,
  input  logic                     pop,
  output logic                     valid,
  output logic [7:0]               data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][7:0]   entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // push comes late from the add stage, so an entry's gate opens on the
  // earlier select of its series and push stays as the load condition
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clock;
    logic [7:0] entry_data;

    crd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_select && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (push) begin
        entry_data <= push_data;
      end
    end

    assign entries[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign valid = (count != '0);
  assign data = entries[read_pointer];

endmodule

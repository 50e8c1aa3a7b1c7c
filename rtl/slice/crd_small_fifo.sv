module crd_small_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit LATE_PUSH = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic             push_window,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // one clock gate per entry, opened by its write
  // with LATE_PUSH the gate opens on push_window instead, which holds in every
  // cycle that push can, and push selects the load inside; this keeps a push
  // from the end of a long path off the gate's enable
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    crd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((LATE_PUSH ? push_window : push) && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    if (LATE_PUSH) begin : g_select
      always_ff @(posedge entry_clock) begin
        if (push) begin
          data <= push_data;
        end
      end
    end else begin : g_load
      always_ff @(posedge entry_clock) begin
        data <= push_data;
      end
    end

    assign entries[entry] = data;
  end

  assign full = (count == (POINTER_BITS + 1)'(DEPTH));
  assign pop_valid = (count != '0);
  assign pop_data = entries[read_pointer];

endmodule

module crd_top_scan_flush;

  localparam real PERIOD_NS = 10.0;

  // shift clocks, in phase from one tester source
  logic core_clk;
  logic ring_clk;

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    #(PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // dut
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         ing_valid;
  logic [127:0] ing_data;
  logic [5:0]   ing_stream;
  logic         ing_sob;
  logic         ing_eob;
  logic         ing_link_ack;
  logic         egr_ready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  crd_top u_dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_stream        (ing_stream),
    .ing_sob           (ing_sob),
    .ing_eob           (ing_eob),
    .ing_link_ack      (ing_link_ack),
    .ing_credit_valid  (),
    .ing_credit_stream (),
    .ing_link_up       (),
    .egr_valid         (),
    .egr_data          (),
    .egr_last          (),
    .egr_link_up       (),
    .egr_ready         (egr_ready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (),
    .ring_out_data     (),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // shift mode from the start, both resets released
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ing_valid = 1'b0;
    ing_data = '0;
    ing_stream = '0;
    ing_sob = 1'b0;
    ing_eob = 1'b0;
    ing_link_ack = 1'b0;
    egr_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  crd_scan_flush #(.LEVEL("crd_top")) u_flush (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module crd_top_xcheck;

  localparam real PERIOD_NS = 0.909;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam real DRIVE_NS = 0.05;
  localparam int CHECK_CYCLES = 1000;
  localparam int MAX_MESSAGES = 20;

  // bad inputs for the run record: a short reset, or one register forced to X
  int reset_cycles;
  int ring_reset_cycles;
  int force_cycle;

  initial begin
    reset_cycles = 64;
    ring_reset_cycles = 4;
    force_cycle = -1;
    void'($value$plusargs("core_reset_cycles=%d", reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("force_x_cycle=%d", force_cycle));
  end

  // clocks
  logic core_clk;
  logic ring_clk;

  initial begin
    real high_ns;
    high_ns = $floor(PERIOD_NS * 500.0) / 1000.0;
    core_clk = 1'b0;
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(PERIOD_NS - high_ns);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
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
  logic         ing_credit_valid;
  logic [5:0]   ing_credit_stream;
  logic         ing_link_up;
  logic         egr_valid;
  logic [127:0] egr_data;
  logic         egr_last;
  logic         egr_link_up;
  logic         egr_ready;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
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
    .ing_credit_valid  (ing_credit_valid),
    .ing_credit_stream (ing_credit_stream),
    .ing_link_up       (ing_link_up),
    .egr_valid         (egr_valid),
    .egr_data          (egr_data),
    .egr_last          (egr_last),
    .egr_link_up       (egr_link_up),
    .egr_ready         (egr_ready),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // idle inputs
  initial begin
    ing_valid = 1'b0;
    ing_data = '0;
    ing_stream = '0;
    ing_sob = 1'b0;
    ing_eob = 1'b0;
    egr_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // the DMA acknowledges the link one cycle after it comes up, so that the initial credits flow
  initial begin
    ing_link_ack = 1'b0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_NS);
      ing_link_ack = (ing_link_up === 1'b1);
    end
  end

  // run state
  int cycle;
  int ring_cycle;
  int released_at;
  int ring_released_at;
  logic core_released;
  logic ring_released;
  logic checking;
  int failures;
  int messages;

  // the credit stream is checked only if credits flow
  int credits;

  initial begin
    credits = 0;
  end

  always @(posedge core_clk) begin
    if (checking && ing_credit_valid === 1'b1) begin
      credits++;
    end
  end

  // both resets from time 0, then the checked cycles
  initial begin
    cycle = 0;
    ring_cycle = 0;
    released_at = -1;
    ring_released_at = -1;
    core_released = 1'b0;
    ring_released = 1'b0;
    checking = 1'b0;
    failures = 0;
    messages = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    repeat (reset_cycles) @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (ring_reset_cycles) @(posedge ring_clk);
    #(DRIVE_NS);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  initial begin
    wait (core_released && ring_released);
    released_at = cycle;
    ring_released_at = ring_cycle;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #(DRIVE_NS);
    checking = 1'b0;
    $display("xcheck crd_top: %0d initial credits returned in the checked cycles", credits);
    if (credits == 0) begin
      failures++;
      $error("xcheck crd_top: no credit returned in %0d cycles after reset release", CHECK_CYCLES);
    end
    if (failures == 0) begin
      $display("xcheck crd_top: PASS, %0d core and %0d ring cycles after resets of %0d core and %0d ring cycles, no control output unknown or active",
               CHECK_CYCLES, ring_cycle - ring_released_at, reset_cycles, ring_reset_cycles);
    end else begin
      $display("xcheck crd_top: FAIL, %0d unknown or unexpected samples in %0d core and %0d ring cycles after resets of %0d core and %0d ring cycles",
               failures, CHECK_CYCLES, ring_cycle - ring_released_at, reset_cycles, ring_reset_cycles);
      $fatal(1, "xcheck crd_top: control outputs unknown or active after reset");
    end
    $finish;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // a simulator that starts registers at 0 would pass without checking anything
  initial begin
    #0.5;
    if (!$isunknown(ing_link_up) || !$isunknown(egr_link_up)) begin
      $fatal(1, "xcheck crd_top: FAIL, registers did not start unknown (ing_link_up %b, egr_link_up %b)",
             ing_link_up, egr_link_up);
    end
  end

  task automatic check_known(input string name, input logic unknown, input string value, input string clock,
                             input int count);
    if (unknown) begin
      failures++;
      if (messages < MAX_MESSAGES) begin
        messages++;
        $error("xcheck crd_top: %s is %s at %s cycle %0d after reset release (%.3f ns)",
               name, value, clock, count, $realtime);
      end
    end
  endtask

  task automatic check_idle(input string name, input logic wrong, input string clock, input int count);
    if (wrong) begin
      failures++;
      if (messages < MAX_MESSAGES) begin
        messages++;
        $error("xcheck crd_top: %s at %s cycle %0d after reset release with idle inputs (%.3f ns)",
               name, clock, count, $realtime);
      end
    end
  endtask

  // outputs as seen at each edge of their clock; the buses only with their valid
  int core_count;
  int ring_count;

  assign core_count = cycle - released_at + 1;
  assign ring_count = ring_cycle - ring_released_at + 1;

  always @(posedge core_clk) begin
    if (checking) begin
      check_known("ing_credit_valid", $isunknown(ing_credit_valid), $sformatf("%b", ing_credit_valid), "core", core_count);
      check_known("ing_link_up", $isunknown(ing_link_up), $sformatf("%b", ing_link_up), "core", core_count);
      check_known("egr_valid", $isunknown(egr_valid), $sformatf("%b", egr_valid), "core", core_count);
      check_known("egr_last", $isunknown(egr_last), $sformatf("%b", egr_last), "core", core_count);
      check_known("egr_link_up", $isunknown(egr_link_up), $sformatf("%b", egr_link_up), "core", core_count);
      check_known("ing_credit_stream", ing_credit_valid === 1'b1 && $isunknown(ing_credit_stream),
                  $sformatf("%h", ing_credit_stream), "core", core_count);
      check_known("egr_data", egr_valid === 1'b1 && $isunknown(egr_data), $sformatf("%h", egr_data), "core", core_count);
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      check_known("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid), "ring", ring_count);
      check_known("ring_out_data", ring_out_valid === 1'b1 && $isunknown(ring_out_data), $sformatf("%h", ring_out_data),
                  "ring", ring_count);
    end
  end

  // with idle inputs both links come up and nothing else is sent; a register that never left X can
  // drive a known value where an if or case takes its default arm, and only this catches it
  localparam int LINK_CYCLES = 16;

  always @(posedge core_clk) begin
    if (checking) begin
      check_idle("egr_valid is 1", egr_valid === 1'b1, "core", core_count);
      check_idle("ing_link_up is 0", core_count > LINK_CYCLES && ing_link_up === 1'b0, "core", core_count);
      check_idle("egr_link_up is 0", core_count > LINK_CYCLES && egr_link_up === 1'b0, "core", core_count);
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      check_idle("ring_out_valid is 1", ring_out_valid === 1'b1, "ring", ring_count);
    end
  end

  // forced X on the link register, for one cycle
  initial begin
    wait (checking);
    if (force_cycle >= 0) begin
      repeat (force_cycle) @(posedge core_clk);
      #(DRIVE_NS);
      force u_dut.u_ingress.ing_link_up = 1'bx;
      @(posedge core_clk);
      #(DRIVE_NS);
      release u_dut.u_ingress.ing_link_up;
    end
  end

endmodule

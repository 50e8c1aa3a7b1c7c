module crd_scan_flush #(
  parameter string LEVEL = "crd_slice",
  parameter int CHAINS = 16,
  parameter int TAIL_CYCLES = 256,
  parameter int FIT_WINDOW = 64,
  parameter int MIN_BITS = 16,
  parameter real DRIVE_NS = 3.5,
  parameter real SAMPLE_NS = 9.0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int expected [CHAINS];
  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] seen [];
  int cycles;
  int failures;

  // expected lengths, one line a chain
  task automatic read_lengths();
    string path;
    int file;
    int longest;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "scan flush %s: FAIL, no +lengths= file given", LEVEL);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan flush %s: FAIL, chain lengths %s can't be read", LEVEL, path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d\n", expected[chain]) != 1 || expected[chain] < 1) begin
        $fatal(1, "scan flush %s: FAIL, %s has no length for chain %0d", LEVEL, path, chain);
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    $fclose(file);
    cycles = longest + TAIL_CYCLES;
  endtask

  // a different pseudo-random stream on each chain, so that chains swapped at a hop differ
  task automatic make_patterns();
    logic [31:0] state [CHAINS];
    driven = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h0bad_cafe;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        driven[cycle][chain] = state[chain][0];
      end
    end
  endtask

  // the delay at which the output repeats the first bits driven, inverted for an odd delay
  function automatic int fitted_delay(input int chain, output int fits);
    int first;
    first = -1;
    fits = 0;
    for (int delay = 1; delay + FIT_WINDOW <= cycles; delay++) begin
      bit match;
      match = 1'b1;
      for (int index = 0; index < FIT_WINDOW && match; index++) begin
        match = seen[delay + index][chain] === (driven[index][chain] ^ delay[0]);
      end
      if (match) begin
        fits++;
        if (first < 0) begin
          first = delay;
        end
      end
    end
    return first;
  endfunction

  task automatic check_chain(input int chain);
    int length;
    int delay;
    int fits;
    int first_known;
    int unknown;
    int wrong;
    int zeros;
    int ones;
    int transitions;
    int failed;
    length = expected[chain];
    delay = fitted_delay(chain, fits);

    first_known = -1;
    for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
      if (!$isunknown(seen[cycle][chain])) begin
        first_known = cycle;
      end
    end

    unknown = 0;
    wrong = 0;
    zeros = 0;
    ones = 0;
    transitions = 0;
    for (int cycle = length; cycle < cycles; cycle++) begin
      logic bit_seen;
      bit_seen = seen[cycle][chain];
      if ($isunknown(bit_seen)) begin
        unknown++;
      end else if (bit_seen !== (driven[cycle - length][chain] ^ length[0])) begin
        wrong++;
      end
      zeros += bit_seen === 1'b0;
      ones += bit_seen === 1'b1;
      if (cycle > length) begin
        transitions += bit_seen !== seen[cycle - 1][chain] && !$isunknown(seen[cycle - 1][chain]);
      end
    end

    failed = delay != length || fits != 1 || first_known != length || unknown != 0 || wrong != 0 ||
             zeros < MIN_BITS || ones < MIN_BITS || transitions < MIN_BITS;
    $display("scan flush %s: chain %0d length %0d, measured %0d (%0d fits), %s, first known at cycle %0d, %0d bits checked: %0d zeros, %0d ones, %0d transitions, %0d unknown, %0d wrong%s",
             LEVEL, chain, length, delay, fits, length[0] ? "inverted" : "true", first_known, cycles - length,
             zeros, ones, transitions, unknown, wrong, failed ? " FAIL" : "");
    if (failed) begin
      failures++;
      $error("scan flush %s: chain %0d does not shift as stitched", LEVEL, chain);
    end
  endtask

  // drive at the tester's input delay, sample late in the cycle
  initial begin
    scan_in = 'x;
    failures = 0;
    read_lengths();
    make_patterns();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_NS);
      scan_in = driven[cycle];
      #(SAMPLE_NS - DRIVE_NS);
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("scan flush %s: PASS, %0d chains flushed in %0d cycles", LEVEL, CHAINS, cycles);
    end else begin
      $display("scan flush %s: FAIL, %0d of %0d chains", LEVEL, failures, CHAINS);
      $fatal(1, "scan flush %s: chains do not shift as stitched", LEVEL);
    end
    $finish;
  end

endmodule

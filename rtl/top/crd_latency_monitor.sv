module crd_latency_monitor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      request_valid,
  input  logic [3:0][2:0] request_bank,
  input  logic [3:0]      response_valid,
  input  logic [7:0]      clear,
  output logic [7:0][7:0] latency_least,
  output logic [7:0][7:0] latency_greatest
);

  // requests are seen one cycle after the slice request register, and the
  // slice response register adds one more at the end
  localparam logic [7:0] PORT_CYCLES = 8'd3;

  logic [3:0][3:0][7:0] entry_age;
  logic [3:0][3:0][2:0] entry_bank;
  logic [3:0][2:0]      entry_count;
  logic [3:0]           sample_valid;
  logic [3:0][2:0]      sample_bank;
  logic [3:0][7:0]      sample_latency;

  // outstanding reads of each slice, oldest in entry 0
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [2:0] push_entry;
    logic       pop;
    logic       sample_clock;

    assign pop = response_valid[slice] && (entry_count[slice] != 3'd0);
    assign push_entry = entry_count[slice] - 3'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_count[slice] <= '0;
        sample_valid[slice] <= 1'b0;
      end else begin
        entry_count[slice] <= entry_count[slice] + 3'(request_valid[slice]) - 3'(pop);
        sample_valid[slice] <= pop;
      end
    end

    // the sample is read only behind sample_valid
    crd_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
      sample_bank[slice] <= entry_bank[slice][0];
      sample_latency[slice] <= (entry_age[slice][0] > 8'd252) ? 8'hFF : entry_age[slice][0] + PORT_CYCLES;
    end

    // an entry at or above entry_count is free and is never read, so it
    // holds instead of ageing
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic [7:0] age;
      logic [2:0] bank;
      logic       entry_clock;

      if (entry < 3) begin : g_shift
        assign age = pop ? entry_age[slice][entry + 1] : entry_age[slice][entry];
        assign bank = pop ? entry_bank[slice][entry + 1] : entry_bank[slice][entry];
      end else begin : g_last
        assign age = entry_age[slice][entry];
        assign bank = entry_bank[slice][entry];
      end

      crd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((entry_count[slice] > 3'(entry))
                      || (request_valid[slice] && entry_count[slice] == 3'(entry))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (request_valid[slice] && push_entry == 3'(entry)) begin
          entry_age[slice][entry] <= '0;
          entry_bank[slice][entry] <= request_bank[slice];
        end else begin
          entry_age[slice][entry] <= (age == 8'hFF) ? age : age + 8'd1;
          entry_bank[slice][entry] <= bank;
        end
      end
    end
  end

  // a bank returns at most one read a cycle, so one slice updates it
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       update;
    logic [7:0] latency;
    logic       bank_clock;

    always_comb begin
      update = 1'b0;
      latency = '0;
      for (int slice = 0; slice < 4; slice++) begin
        if (sample_valid[slice] && sample_bank[slice] == bank) begin
          update = 1'b1;
          latency = latency | sample_latency[slice];
        end
      end
    end

    crd_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (update || clear[bank] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      if (!rst_n) begin
        latency_least[bank] <= 8'hFF;
        latency_greatest[bank] <= 8'h00;
      end else if (clear[bank]) begin
        latency_least[bank] <= update ? latency : 8'hFF;
        latency_greatest[bank] <= update ? latency : 8'h00;
      end else begin
        if (latency < latency_least[bank]) begin
          latency_least[bank] <= latency;
        end
        if (latency > latency_greatest[bank]) begin
          latency_greatest[bank] <= latency;
        end
      end
    end
  end

endmodule

module crd_latency_monitor (
  input  logic            clk,
  input  logic            rst_n,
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
      sample_bank[slice] <= entry_bank[slice][0];
      sample_latency[slice] <= (entry_age[slice][0] > 8'd252) ? 8'hFF : entry_age[slice][0] + PORT_CYCLES;

      for (int entry = 0; entry < 4; entry++) begin
        logic [7:0] age;
        logic [2:0] bank;
        if (pop && entry < 3) begin
          age = entry_age[slice][entry + 1];
          bank = entry_bank[slice][entry + 1];
        end else begin
          age = entry_age[slice][entry];
          bank = entry_bank[slice][entry];
        end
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

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        latency_least[bank] <= 8'hFF;
        latency_greatest[bank] <= 8'h00;
      end else if (clear[bank]) begin
        latency_least[bank] <= update ? latency : 8'hFF;
        latency_greatest[bank] <= update ? latency : 8'h00;
      end else if (update) begin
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

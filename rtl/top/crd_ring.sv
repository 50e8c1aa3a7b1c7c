module crd_ring (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            scan_en,
  input  logic            ring_in_valid,
  input  logic [15:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic [15:0]     ring_out_data,

  input  logic            core_clk,
  input  logic            core_rst_n,
  output logic [3:0]      ctl_enable,
  output logic [23:0]     window_base,
  output logic            config_changed,
  input  logic [23:0]     window_low,
  input  logic [23:0]     window_high,
  input  logic            ing_crc_event,
  input  logic            ing_drop_event,
  input  logic [7:0][7:0] latency_least,
  input  logic [7:0][7:0] latency_greatest,
  output logic [7:0]      latency_clear,
  input  logic [3:0][6:0] slice_events
);

  localparam logic [31:0] IDENTIFICATION = 32'h43524431;

  // core reset as seen from the ring
  logic core_in_reset;
  logic core_running;

  crd_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  assign core_in_reset = ~core_running;

  // daisy chain, node 0 first
  logic [5:0]       link_valid;
  logic [5:0][15:0] link_data;
  logic [4:0]       access_valid;
  logic [4:0]       access_write;
  logic [4:0][7:0]  access_address;
  logic [4:0][31:0] access_write_data;
  logic [4:0][31:0] access_read_data;

  assign link_valid[0] = ring_in_valid;
  assign link_data[0] = ring_in_data;
  assign ring_out_valid = link_valid[5];
  assign ring_out_data = link_data[5];

  for (genvar node = 0; node < 5; node++) begin : g_node
    crd_ring_node #(.NODE(node)) u_node (
      .ring_clk          (ring_clk),
      .ring_rst_n        (ring_rst_n),
      .core_in_reset     (core_in_reset),
      .scan_en           (scan_en),
      .in_valid          (link_valid[node]),
      .in_data           (link_data[node]),
      .out_valid         (link_valid[node + 1]),
      .out_data          (link_data[node + 1]),
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .access_valid      (access_valid[node]),
      .access_write      (access_write[node]),
      .access_address    (access_address[node]),
      .access_write_data (access_write_data[node]),
      .access_read_data  (access_read_data[node])
    );
  end

  // top registers
  logic        top_write;
  logic [31:0] ing_crc_count;
  logic [31:0] ing_drop_count;

  assign top_write = access_valid[0] & access_write[0];

  // configuration
  logic ctl_write;
  logic window_write;
  logic ctl_clock;
  logic window_clock;

  assign ctl_write = top_write && access_address[0] == 8'h01;
  assign window_write = top_write && access_address[0] == 8'h02;

  crd_clock_gate u_ctl_gate (
    .clk         (core_clk),
    .enable      (ctl_write || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctl_clock)
  );

  crd_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_write || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge ctl_clock) begin
    if (!core_rst_n) begin
      ctl_enable <= '0;
    end else begin
      ctl_enable <= access_write_data[0][3:0];
    end
  end

  always_ff @(posedge window_clock) begin
    if (!core_rst_n) begin
      window_base <= '0;
    end else begin
      window_base <= access_write_data[0][23:0];
    end
  end

  // set in the cycle after either one may have changed, which is when the
  // copies at the slice ports load
  always_ff @(posedge core_clk) begin
    config_changed <= ctl_write || window_write || !core_rst_n;
  end

  crd_event_counter u_ing_crc (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (ing_crc_event),
    .clear       (top_write && access_address[0] == 8'h10),
    .count       (ing_crc_count)
  );

  crd_event_counter u_ing_drop (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse (ing_drop_event),
    .clear       (top_write && access_address[0] == 8'h11),
    .count       (ing_drop_count)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_latency_clear
    assign latency_clear[bank] = top_write && (access_address[0] == 8'h20 + bank);
  end

  always_comb begin
    access_read_data[0] = '0;
    case (access_address[0])
      8'h00: access_read_data[0] = IDENTIFICATION;
      8'h01: access_read_data[0] = {28'h0, ctl_enable};
      8'h02: access_read_data[0] = {8'h0, window_base};
      8'h03: access_read_data[0] = {8'h0, window_low};
      8'h04: access_read_data[0] = {8'h0, window_high};
      8'h10: access_read_data[0] = ing_crc_count;
      8'h11: access_read_data[0] = ing_drop_count;
      default: begin
        if (access_address[0][7:3] == 5'b00100) begin
          access_read_data[0] = {16'h0, latency_greatest[access_address[0][2:0]],
                                 latency_least[access_address[0][2:0]]};
        end
      end
    endcase
  end

  // slice event counters, events registered at the slice ports
  logic [3:0][6:0] events;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events <= '0;
    end else begin
      events <= slice_events;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [6:0][31:0] count;

    for (genvar counter = 0; counter < 7; counter++) begin : g_counter
      crd_event_counter u_counter (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .event_pulse (events[slice][counter]),
        .clear       (access_valid[slice + 1] && access_write[slice + 1]
                      && access_address[slice + 1] == 8'(16 + counter)),
        .count       (count[counter])
      );
    end

    always_comb begin
      access_read_data[slice + 1] = '0;
      for (int counter = 0; counter < 7; counter++) begin
        if (access_address[slice + 1] == 8'(16 + counter)) begin
          access_read_data[slice + 1] = count[counter];
        end
      end
    end
  end

endmodule

module crd_credit_return (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            link_ack,
  input  logic [3:0]      slice_credit_valid,
  input  logic [3:0][3:0] slice_credit_series,
  input  logic            ref_credit,

  output logic            credit_valid,
  output logic [5:0]      credit_stream
);

  localparam int LANES = crd_pkg::SLICE_LANES;

  function automatic logic stream_used(input int stream);
    return (stream == 63) || ((stream % 16) < 14);
  endfunction

  function automatic int initial_credits(input int stream);
    if (stream == 63 || (stream % 16) >= 14) begin
      return 0;
    end
    return crd_pkg::region_words(crd_pkg::lane_of_series(stream % 16, LANES), LANES) / 2;
  endfunction

  // slice credits, registered at the slice ports
  logic [3:0]      returned_valid;
  logic [3:0][3:0] returned_series;
  logic            ref_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= '0;
      ref_returned <= 1'b0;
    end else begin
      returned_valid <= slice_credit_valid;
      ref_returned <= ref_credit;
    end
    returned_series <= slice_credit_series;
  end

  // link start
  logic acked;
  logic start;

  assign start = link_ack & ~acked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked <= 1'b0;
    end else if (link_ack) begin
      acked <= 1'b1;
    end
  end

  // pending credits of each stream
  logic [63:0]      increment;
  logic [63:0]      eligible;
  logic [63:0]      grant;
  logic [63:0]      decrement;
  logic [63:0][6:0] pending;

  always_comb begin
    increment = '0;
    for (int stream = 0; stream < 64; stream++) begin
      if (stream == 63) begin
        increment[stream] = ref_returned;
      end else if (stream_used(stream)) begin
        increment[stream] = returned_valid[stream / 16] && (returned_series[stream / 16] == 4'(stream % 16));
      end
    end
  end

  crd_round_robin #(.WIDTH(64)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (grant)
  );

  assign decrement = grant;

  for (genvar stream = 0; stream < 64; stream++) begin : g_stream
    if (stream_used(stream)) begin : g_used
      localparam logic [6:0] INITIAL = 7'(initial_credits(stream));

      logic stream_clock;

      // an idle stream, with nothing pending, not eligible and no increment,
      // keeps both at zero. The arbiter's grant comes too late for the gate,
      // so it stays in the mux.
      crd_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (start || increment[stream] || eligible[stream]
                      || pending[stream] != '0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stream_clock)
      );

      always_ff @(posedge stream_clock) begin
        if (!rst_n) begin
          pending[stream] <= '0;
          eligible[stream] <= 1'b0;
        end else begin
          // nothing is pending on a data stream before its first credits
          if (start && INITIAL != 0) begin
            pending[stream] <= INITIAL;
          end else if (increment[stream] && !decrement[stream]) begin
            pending[stream] <= pending[stream] + 7'd1;
          end else if (!increment[stream] && decrement[stream]) begin
            pending[stream] <= pending[stream] - 7'd1;
          end

          // kept beside the count, so the arbiter needs no zero test
          eligible[stream] <= (acked | link_ack)
                            & (increment[stream]
                               | (start && INITIAL != 0)
                               | (pending[stream] > 7'd1)
                               | ((pending[stream] == 7'd1) && !decrement[stream]));
        end
      end
    end else begin : g_reserved
      assign pending[stream] = '0;
      assign eligible[stream] = 1'b0;
    end
  end

  // one credit a cycle
  logic [5:0] grant_index;

  always_comb begin
    grant_index = '0;
    for (int stream = 0; stream < 64; stream++) begin
      grant_index = grant_index | (grant[stream] ? 6'(stream) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= |grant;
    end
    credit_stream <= grant_index;
  end

endmodule

module crd_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ing_valid,
  input  logic [127:0]      ing_data,
  input  logic [5:0]        ing_stream,
  input  logic              ing_sob,
  input  logic              ing_eob,
  input  logic              ing_link_ack,
  output logic              ing_credit_valid,
  output logic [5:0]        ing_credit_stream,
  output logic              ing_link_up,

  input  logic              credit_valid,
  input  logic [5:0]        credit_stream,
  output logic              link_ack,

  input  logic [23:0]       window_base,

  output logic [3:0]        blk_valid,
  output logic [3:0][127:0] blk_data,
  output logic [3:0][3:0]   blk_series,
  output logic [3:0]        blk_sob,
  output logic [3:0]        blk_eob,
  output logic [3:0]        blk_crc_bad,

  output logic              ref_valid,
  output logic [127:0]      ref_data,
  output logic              ref_sob,
  output logic              ref_eob,
  output logic              ref_crc_bad,

  output logic              header_valid,
  output logic [1:0]        header_slice,
  output logic [23:0]       header_word,

  output logic              drop_event,
  output logic              ref_crc_event
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic stream_used(input int stream);
    return (stream == 63) || ((stream % 16) < 14);
  endfunction

  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   stream;
    logic         sob;
    logic         eob;
  } beat_t;

  logic            edge_valid;
  logic            edge_link_ack;
  beat_t           edge_beat;
  logic [1:0]      channel_valid;
  logic [1:0]      channel_link_ack;
  beat_t [1:0]     channel_beat;
  logic [1:0]      outbound_valid;
  logic [1:0][5:0] outbound_stream;

  // west edge, nothing between port and register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_link_ack <= 1'b0;
      ing_link_up <= 1'b0;
      ing_credit_valid <= 1'b0;
    end else begin
      edge_valid <= ing_valid;
      edge_link_ack <= ing_link_ack;
      ing_link_up <= 1'b1;
      ing_credit_valid <= outbound_valid[1];
    end
    edge_beat.data <= ing_data;
    edge_beat.stream <= ing_stream;
    edge_beat.sob <= ing_sob;
    edge_beat.eob <= ing_eob;
    ing_credit_stream <= outbound_stream[1];
  end

  // channel to the center
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= '0;
      channel_link_ack <= '0;
    end else begin
      channel_valid <= {channel_valid[0], edge_valid};
      channel_link_ack <= {channel_link_ack[0], edge_link_ack};
    end
  end

  // a beat loads only with its valid and is never read without it
  logic [1:0] channel_clock;

  crd_clock_gate u_channel0_gate (.clk (clk), .enable (edge_valid), .test_enable (scan_en), .gated_clk (channel_clock[0]));
  crd_clock_gate u_channel1_gate (.clk (clk), .enable (channel_valid[0]), .test_enable (scan_en), .gated_clk (channel_clock[1]));

  always_ff @(posedge channel_clock[0]) begin
    channel_beat[0] <= edge_beat;
  end

  always_ff @(posedge channel_clock[1]) begin
    channel_beat[1] <= channel_beat[0];
  end

  assign link_ack = channel_link_ack[1];

  // channel back to the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbound_valid <= '0;
    end else begin
      outbound_valid <= {outbound_valid[0], credit_valid};
    end
    outbound_stream <= {outbound_stream[0], credit_stream};
  end

  // decode and data part of the crc
  logic         decode_valid;
  logic [127:0] decode_data;
  logic [5:0]   decode_stream;
  logic         decode_sob;
  logic         decode_eob;
  logic [63:0]  decode_select;
  logic [31:0]  decode_data_term;
  logic [31:0]  data_term;
  logic         arriving_used;
  logic [63:0]  arriving_select;

  crd_crc32 u_data_term (
    .state      (32'h0),
    .data       (channel_beat[1].data),
    .next_state (data_term)
  );

  always_comb begin
    arriving_select = '0;
    for (int stream = 0; stream < 64; stream++) begin
      if (stream_used(stream)) begin
        arriving_select[stream] = channel_beat[1].stream == 6'(stream);
      end
    end
    arriving_used = stream_used(int'(channel_beat[1].stream));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      decode_valid <= channel_valid[1] & arriving_used;
      drop_event <= channel_valid[1] & ~arriving_used;
    end
  end

  // loads on every arriving beat, a dropped one included, and is read only under decode_valid
  logic decode_clock;

  crd_clock_gate u_decode_gate (.clk (clk), .enable (channel_valid[1]), .test_enable (scan_en), .gated_clk (decode_clock));

  always_ff @(posedge decode_clock) begin
    decode_data <= channel_beat[1].data;
    decode_stream <= channel_beat[1].stream;
    decode_sob <= channel_beat[1].sob;
    decode_eob <= channel_beat[1].eob;
    decode_select <= arriving_select;
    decode_data_term <= data_term;
  end

  // running crc of every stream
  logic [63:0][31:0] stream_state;
  logic [31:0]       selected_state;
  logic [31:0]       state_term;
  logic [31:0]       initial_term;
  logic [31:0]       updated_state;

  always_comb begin
    selected_state = '0;
    for (int stream = 0; stream < 64; stream++) begin
      if (stream_used(stream)) begin
        selected_state = selected_state | (decode_select[stream] ? stream_state[stream] : 32'h0);
      end
    end
  end

  crd_crc32 u_state_term (
    .state      (selected_state),
    .data       ('0),
    .next_state (state_term)
  );

  crd_crc32 u_initial_term (
    .state      (32'hFFFFFFFF),
    .data       ('0),
    .next_state (initial_term)
  );

  assign updated_state = (decode_sob ? initial_term : state_term) ^ decode_data_term;

  for (genvar stream = 0; stream < 64; stream++) begin : g_state
    if (stream_used(stream)) begin : g_used
      logic state_clock;

      crd_clock_gate u_state_gate (.clk (clk), .enable (decode_valid & decode_select[stream]), .test_enable (scan_en), .gated_clk (state_clock));

      always_ff @(posedge state_clock) begin
        stream_state[stream] <= updated_state;
      end
    end else begin : g_reserved
      assign stream_state[stream] = '0;
    end
  end

  logic         check_valid;
  logic [127:0] check_data;
  logic [5:0]   check_stream;
  logic         check_sob;
  logic         check_eob;
  logic [31:0]  check_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= decode_valid;
    end
  end

  logic check_clock;

  crd_clock_gate u_check_gate (.clk (clk), .enable (decode_valid), .test_enable (scan_en), .gated_clk (check_clock));

  always_ff @(posedge check_clock) begin
    check_data <= decode_data;
    check_stream <= decode_stream;
    check_sob <= decode_sob;
    check_eob <= decode_eob;
    check_state <= updated_state;
  end

  // container slice header start, for the window low
  logic [25:0] start_word;
  logic [26:0] start_offset;
  logic        header_load;
  logic        header_clock;

  assign start_word = decode_data[95:70];
  assign start_offset = {1'b0, start_word} - {3'b0, window_base};
  assign header_load = decode_valid & decode_sob & (decode_stream[3:0] == crd_pkg::SERIES_HDR)
                     & (decode_stream != crd_pkg::STREAM_REFERENCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= header_load;
    end
  end

  crd_clock_gate u_header_gate (.clk (clk), .enable (header_load), .test_enable (scan_en), .gated_clk (header_clock));

  always_ff @(posedge header_clock) begin
    header_slice <= decode_stream[5:4];
    if (start_offset[26]) begin
      header_word <= '0;
    end else if (start_offset[25:24] != 2'b00) begin
      header_word <= '1;
    end else begin
      header_word <= start_offset[23:0];
    end
  end

  // beats to the slices and the reference window, one copy at each slice port
  logic       check_bad;
  logic       check_reference;
  logic [3:0] blk_load;
  logic       ref_load;

  assign check_bad = check_eob & (check_state != CRC_RESIDUE);
  assign check_reference = check_stream == crd_pkg::STREAM_REFERENCE;
  assign ref_load = check_valid & check_reference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= '0;
      ref_valid <= 1'b0;
      ref_crc_event <= 1'b0;
    end else begin
      blk_valid <= blk_load;
      ref_valid <= ref_load;
      ref_crc_event <= ref_load & check_bad;
    end
  end

  // the slices and the window read a beat only under its valid
  for (genvar slice = 0; slice < 4; slice++) begin : g_blk
    logic blk_clock;

    assign blk_load[slice] = check_valid & ~check_reference & (check_stream[5:4] == 2'(slice));

    crd_clock_gate u_blk_gate (.clk (clk), .enable (blk_load[slice]), .test_enable (scan_en), .gated_clk (blk_clock));

    always_ff @(posedge blk_clock) begin
      blk_data[slice] <= check_data;
      blk_series[slice] <= check_stream[3:0];
      blk_sob[slice] <= check_sob;
      blk_eob[slice] <= check_eob;
      blk_crc_bad[slice] <= check_bad;
    end
  end

  logic ref_clock;

  crd_clock_gate u_ref_gate (.clk (clk), .enable (ref_load), .test_enable (scan_en), .gated_clk (ref_clock));

  always_ff @(posedge ref_clock) begin
    ref_data <= check_data;
    ref_sob <= check_sob;
    ref_eob <= check_eob;
    ref_crc_bad <= check_bad;
  end

endmodule

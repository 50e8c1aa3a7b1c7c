module crd_ingress (
  input  logic              clk,
  input  logic              rst_n,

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
    logic         valid;
    logic [127:0] data;
    logic [5:0]   stream;
    logic         sob;
    logic         eob;
    logic         link_ack;
  } beat_t;

  beat_t           edge_beat;
  beat_t           channel_beat [2];
  logic [1:0]      outbound_valid;
  logic [1:0][5:0] outbound_stream;

  // west edge, nothing between port and register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_beat.valid <= 1'b0;
      edge_beat.link_ack <= 1'b0;
      ing_link_up <= 1'b0;
      ing_credit_valid <= 1'b0;
    end else begin
      edge_beat.valid <= ing_valid;
      edge_beat.link_ack <= ing_link_ack;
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
      channel_beat[0].valid <= 1'b0;
      channel_beat[0].link_ack <= 1'b0;
      channel_beat[1].valid <= 1'b0;
      channel_beat[1].link_ack <= 1'b0;
    end else begin
      channel_beat[0].valid <= edge_beat.valid;
      channel_beat[0].link_ack <= edge_beat.link_ack;
      channel_beat[1].valid <= channel_beat[0].valid;
      channel_beat[1].link_ack <= channel_beat[0].link_ack;
    end
    channel_beat[0].data <= edge_beat.data;
    channel_beat[0].stream <= edge_beat.stream;
    channel_beat[0].sob <= edge_beat.sob;
    channel_beat[0].eob <= edge_beat.eob;
    channel_beat[1].data <= channel_beat[0].data;
    channel_beat[1].stream <= channel_beat[0].stream;
    channel_beat[1].sob <= channel_beat[0].sob;
    channel_beat[1].eob <= channel_beat[0].eob;
  end

  assign link_ack = channel_beat[1].link_ack;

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
      decode_valid <= channel_beat[1].valid & arriving_used;
      drop_event <= channel_beat[1].valid & ~arriving_used;
    end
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
      always_ff @(posedge clk) begin
        if (decode_valid && decode_select[stream]) begin
          stream_state[stream] <= updated_state;
        end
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
    check_data <= decode_data;
    check_stream <= decode_stream;
    check_sob <= decode_sob;
    check_eob <= decode_eob;
    check_state <= updated_state;
  end

  // container slice header start, for the window low
  logic [25:0] start_word;
  logic [26:0] start_offset;

  assign start_word = decode_data[95:70];
  assign start_offset = {1'b0, start_word} - {3'b0, window_base};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= decode_valid & decode_sob & (decode_stream[3:0] == crd_pkg::SERIES_HDR)
                    & (decode_stream != crd_pkg::STREAM_REFERENCE);
    end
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
  logic check_bad;
  logic check_reference;

  assign check_bad = check_eob & (check_state != CRC_RESIDUE);
  assign check_reference = check_stream == crd_pkg::STREAM_REFERENCE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= '0;
      ref_valid <= 1'b0;
      ref_crc_event <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        blk_valid[slice] <= check_valid & ~check_reference & (check_stream[5:4] == 2'(slice));
      end
      ref_valid <= check_valid & check_reference;
      ref_crc_event <= check_valid & check_reference & check_bad;
    end
    for (int slice = 0; slice < 4; slice++) begin
      blk_data[slice] <= check_data;
      blk_series[slice] <= check_stream[3:0];
      blk_sob[slice] <= check_sob;
      blk_eob[slice] <= check_eob;
      blk_crc_bad[slice] <= check_bad;
    end
    ref_data <= check_data;
    ref_sob <= check_sob;
    ref_eob <= check_eob;
    ref_crc_bad <= check_bad;
  end

endmodule

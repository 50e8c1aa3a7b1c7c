package crd_pkg;

  // rANS lanes of a slice, set from the cell count at first synthesis
  localparam int SLICE_LANES = 2;

  // series codes
  localparam int SERIES_COUNT = 14;
  localparam logic [3:0] SERIES_HDR = 4'd0;
  localparam logic [3:0] SERIES_BF = 4'd1;
  localparam logic [3:0] SERIES_CF = 4'd2;
  localparam logic [3:0] SERIES_RL = 4'd3;
  localparam logic [3:0] SERIES_AP = 4'd4;
  localparam logic [3:0] SERIES_MQ = 4'd5;
  localparam logic [3:0] SERIES_FN = 4'd6;
  localparam logic [3:0] SERIES_FC = 4'd7;
  localparam logic [3:0] SERIES_FP = 4'd8;
  localparam logic [3:0] SERIES_BS = 4'd9;
  localparam logic [3:0] SERIES_IN = 4'd10;
  localparam logic [3:0] SERIES_SC = 4'd11;
  localparam logic [3:0] SERIES_DL = 4'd12;
  localparam logic [3:0] SERIES_QS = 4'd13;

  localparam logic [5:0] STREAM_REFERENCE = 6'd63;

  // rANS order codes
  localparam logic [7:0] ORDER_0 = 8'h00;
  localparam logic [7:0] ORDER_1_QUARTERED = 8'h01;
  localparam logic [7:0] ORDER_1_INTERLEAVED = 8'h81;

  // record kinds
  localparam logic [7:0] KIND_READ = 8'd1;
  localparam logic [7:0] KIND_ERROR = 8'd2;
  localparam logic [7:0] KIND_TRAILER = 8'd3;

  // status bits
  localparam int STATUS_CRC = 0;
  localparam int STATUS_SPACING = 1;
  localparam int STATUS_BOUND = 2;
  localparam int STATUS_LAYOUT = 3;
  localparam int STATUS_TABLE = 4;
  localparam int STATUS_WINDOW = 5;
  localparam int STATUS_REFERENCE = 6;

  // reference window
  localparam int WINDOW_WORDS = 2048;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int WORD_BITS = 24;
  localparam int MAX_READ_LENGTH = 256;

  // lane of a series: QS alone on lane 0, the rest spread over lanes 1 to LANES-1
  function automatic int lane_of_series(input int series, input int lanes);
    if (series == 13) begin
      return 0;
    end
    return 1 + (series % (lanes - 1));
  endfunction

  // streams that share a lane FIFO
  function automatic int streams_on_lane(input int lane, input int lanes);
    int count;
    count = 0;
    for (int series = 0; series < SERIES_COUNT; series++) begin
      if (lane_of_series(series, lanes) == lane) begin
        count++;
      end
    end
    return count;
  endfunction

  // slot of a series among the streams of its lane, in series order
  function automatic int slot_of_series(input int series, input int lanes);
    int slot;
    slot = 0;
    for (int other = 0; other < series; other++) begin
      if (lane_of_series(other, lanes) == lane_of_series(series, lanes)) begin
        slot++;
      end
    end
    return slot;
  endfunction

  // region of a stream in its lane FIFO, in 64-bit words (128 / next power of two)
  function automatic int region_words(input int lane, input int lanes);
    int count;
    int size;
    count = streams_on_lane(lane, lanes);
    size = 128;
    while ((128 / size) < count) begin
      size = size / 2;
    end
    return size;
  endfunction

endpackage

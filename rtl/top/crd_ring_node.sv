module crd_ring_node #(
  parameter int NODE = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_in_reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  localparam logic [3:0] STATUS_DONE = 4'd1;
  localparam logic [3:0] STATUS_ABORTED = 4'd2;
  localparam logic [3:0] STATUS_NO_REGISTER = 4'd3;

  function automatic logic register_exists(input logic [7:0] address);
    if (NODE == 0) begin
      return (address <= 8'h04) || (address == 8'h10) || (address == 8'h11)
          || (address[7:3] == 5'b00100);
    end
    return (address >= 8'h10) && (address <= 8'h16);
  endfunction

  function automatic logic register_writable(input logic [7:0] address);
    if (NODE == 0) begin
      return (address == 8'h01) || (address == 8'h02) || (address == 8'h10) || (address == 8'h11)
          || (address[7:3] == 5'b00100);
    end
    return (address >= 8'h10) && (address <= 8'h16);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    ISSUE,
    WAIT,
    SEND
  } state_t;

  state_t      state;
  logic [1:0]  flit_index;
  logic [1:0]  send_index;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [3:0]  frame_status;
  logic [31:0] frame_data;
  logic        start;
  logic        complete;
  logic [31:0] read_data;
  logic        for_me;
  logic        known;
  logic        capture;
  logic        issue_done;
  logic        read_done;

  assign for_me = in_data[14:12] == 3'(NODE);
  assign known = register_exists(frame_address) && (!frame_write || register_writable(frame_address));
  assign start = (state == ISSUE) && known && !core_in_reset && complete;
  assign capture = (state == IDLE) && in_valid && (flit_index == 2'd0) && for_me;
  assign issue_done = (state == WAIT) && !core_in_reset && complete;
  assign read_done = issue_done && !frame_write;

  // flit position within a frame, frames are unbroken runs of three
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !in_valid || flit_index == 2'd2) begin
      flit_index <= '0;
    end else begin
      flit_index <= flit_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      out_valid <= 1'b0;
      send_index <= '0;
    end else begin
      out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= TAKE;
          end else begin
            out_valid <= in_valid;
          end
        end
        TAKE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (flit_index == 2'd2) begin
            state <= ISSUE;
          end
        end
        // a handshake cut by a ring reset is let finish first
        ISSUE: begin
          if (start) begin
            state <= WAIT;
          end else if (!known || core_in_reset) begin
            state <= SEND;
          end
        end
        WAIT: begin
          if (core_in_reset || complete) begin
            state <= SEND;
          end
        end
        default: begin
          out_valid <= 1'b1;
          send_index <= send_index + 2'd1;
          if (send_index == 2'd2) begin
            state <= IDLE;
            send_index <= '0;
          end
        end
      endcase
    end
  end

  // frame header
  if (NODE == 0) begin : g_port_header
    // node 0 takes the header straight from the ring input port, so it
    // stays on the free clock
    always_ff @(posedge ring_clk) begin
      if (capture) begin
        frame_write <= in_data[15];
        frame_address <= in_data[11:4];
      end
    end
  end else begin : g_header
    logic header_clock;

    crd_clock_gate u_header_gate (
      .clk         (ring_clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      frame_write <= in_data[15];
      frame_address <= in_data[11:4];
    end
  end

  // frame data, from the ring or from the read
  logic data_high_clock;
  logic data_low_clock;
  logic status_clock;

  crd_clock_gate u_data_high_gate (
    .clk         (ring_clk),
    .enable      ((state == TAKE && flit_index == 2'd1) || read_done),
    .test_enable (scan_en),
    .gated_clk   (data_high_clock)
  );

  crd_clock_gate u_data_low_gate (
    .clk         (ring_clk),
    .enable      ((state == TAKE && flit_index == 2'd2) || read_done),
    .test_enable (scan_en),
    .gated_clk   (data_low_clock)
  );

  always_ff @(posedge data_high_clock) begin
    frame_data[31:16] <= (state == TAKE) ? in_data : read_data[31:16];
  end

  always_ff @(posedge data_low_clock) begin
    frame_data[15:0] <= (state == TAKE) ? in_data : read_data[15:0];
  end

  // frame status
  crd_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      ((state == ISSUE) || issue_done),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (state != ISSUE) begin
      frame_status <= STATUS_DONE;
    end else if (!known) begin
      frame_status <= STATUS_NO_REGISTER;
    end else begin
      frame_status <= STATUS_ABORTED;
    end
  end

  // the output flit follows the input in every cycle, also while out_valid
  // is low, and reaches the ring output port, so it stays on the free clock
  always_ff @(posedge ring_clk) begin
    case (state)
      SEND: begin
        case (send_index)
          2'd0: out_data <= {frame_write, 3'(NODE), frame_address, frame_status};
          2'd1: out_data <= frame_data[31:16];
          default: out_data <= frame_data[15:0];
        endcase
      end
      default: begin
        out_data <= in_data;
      end
    endcase
  end

  crd_handshake u_handshake (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .write             (frame_write),
    .address           (frame_address),
    .write_data        (frame_data),
    .complete          (complete),
    .read_data         (read_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

endmodule

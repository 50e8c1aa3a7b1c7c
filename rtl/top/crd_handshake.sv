module crd_handshake (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        complete,
  output logic [31:0] read_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request;
  logic        ring_acknowledge;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        core_request;
  logic        seen;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        request_clock;
  logic        write_data_clock;
  logic        read_clock;

  // ring side
  crd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (ring_acknowledge)
  );

  crd_clock_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (start || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  crd_clock_gate u_write_data_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  // after a ring reset alone the core may see one more toggle, which then
  // makes a read and changes nothing
  always_ff @(posedge request_clock) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
    end else begin
      request <= ~request;
      held_write <= write;
      held_address <= address;
    end
  end

  always_ff @(posedge write_data_clock) begin
    held_write_data <= write_data;
  end

  assign complete = ring_acknowledge == request;
  assign read_data = read_hold;

  // core side, the held data is stable once the request toggle is seen
  crd_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (core_request)
  );

  // the acknowledge is the seen toggle one cycle later, in reset or not, so
  // the two never part whichever reset ends first, and the ring sees a core
  // reset before any acknowledge of a toggle taken during it
  always_ff @(posedge core_clk) begin
    seen <= core_request;
    acknowledge <= seen;
  end

  crd_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_hold <= access_read_data;
  end

  assign access_valid = core_rst_n & (core_request != seen);
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

endmodule

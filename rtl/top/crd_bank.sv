module crd_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      read_request,
  input  logic [3:0][7:0] read_row,
  input  logic [3:0]      read_bad,
  output logic [3:0]      read_grant,

  input  logic            write_request,
  input  logic [7:0]      write_row,
  input  logic [255:0]    write_data,

  output logic            out_valid,
  output logic [1:0]      out_slice,
  output logic            out_bad,
  output logic [255:0]    out_data
);

  // slice reads, a write in the same cycle holds them off
  logic [3:0] arbiter_grant;

  crd_round_robin #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .advance (~write_request),
    .grant   (arbiter_grant)
  );

  assign read_grant = write_request ? 4'b0 : arbiter_grant;

  logic [7:0] granted_row;
  logic [1:0] granted_slice;
  logic       granted_bad;

  always_comb begin
    granted_row = '0;
    granted_slice = '0;
    granted_bad = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      granted_row = granted_row | (arbiter_grant[slice] ? read_row[slice] : 8'h0);
      granted_slice = granted_slice | (arbiter_grant[slice] ? 2'(slice) : 2'h0);
      granted_bad = granted_bad | (arbiter_grant[slice] & read_bad[slice]);
    end
  end

  // bank address register
  logic       address_read;
  logic       address_write;
  logic [7:0] address_row;
  logic [1:0] address_slice;
  logic       address_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_read <= 1'b0;
      address_write <= 1'b0;
    end else begin
      address_read <= ~write_request & (|read_request);
      address_write <= write_request;
    end
    address_row <= write_request ? write_row : granted_row;
    address_slice <= granted_slice;
    address_bad <= granted_bad;
  end

  logic [255:0] read_data;

  crd_bank_ram u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (address_read),
    .write_enable (address_write),
    .row          (address_row),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  logic       ram_valid;
  logic [1:0] ram_slice;
  logic       ram_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      ram_valid <= address_read;
      out_valid <= ram_valid;
    end
    ram_slice <= address_slice;
    ram_bad <= address_bad;
  end

  // bank read register, loaded only with a read; the crossbar reads it under out_valid
  logic out_clock;

  crd_clock_gate u_out_gate (.clk (clk), .enable (ram_valid), .test_enable (scan_en), .gated_clk (out_clock));

  always_ff @(posedge out_clock) begin
    out_slice <= ram_slice;
    out_bad <= ram_bad;
    out_data <= read_data;
  end

endmodule

module crd_crc32 (
  input  logic [31:0]  state,
  input  logic [127:0] data,
  output logic [31:0]  next_state
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  typedef logic [31:0][159:0] matrix_t;

  // reflected crc32 over 128 bits, bytes in order and each byte from bit 0;
  // column j of the matrix is the result for input bit j alone, state bits
  // in columns 128 to 159
  function automatic matrix_t build_matrix();
    matrix_t     matrix;
    logic [31:0] crc;
    logic        feedback;
    for (int column = 0; column < 160; column++) begin
      crc = (column >= 128) ? (32'h1 << (column - 128)) : 32'h0;
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        feedback = crc[0] ^ (bit_index == column);
        crc = {1'b0, crc[31:1]} ^ (feedback ? POLYNOMIAL : 32'h0);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = crc[row];
      end
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = build_matrix();

  // one balanced xor tree for each bit
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      next_state[row] = ^({state, data} & MATRIX[row]);
    end
  end

endmodule

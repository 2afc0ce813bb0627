// Hsiao (64,57) SECDED check with single-bit correction.
module sc_secded_decode
  import sc_pkg::*;
(
  input  logic [WORD_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0] data,
  output logic                 single_error,
  output logic                 double_error
);

  localparam int CHECK_BITS = WORD_BITS - DATA_BITS;

  // COLUMN TABLE
  // Same order as the encoder: weight 3, weight 5, then all ones.
  function automatic int weight(input int value);
    int count;
    count = 0;
    for (int position = 0; position < CHECK_BITS; position++) begin
      count += (value >> position) & 1;
    end
    return count;
  endfunction

  function automatic logic [DATA_BITS-1:0][CHECK_BITS-1:0] columns();
    logic [DATA_BITS-1:0][CHECK_BITS-1:0] table_out;
    int index;
    table_out = '0;
    index = 0;
    for (int target = 3; target <= CHECK_BITS; target += 2) begin
      for (int value = 1; value < 2 ** CHECK_BITS; value++) begin
        if (weight(value) == target) begin
          table_out[index] = CHECK_BITS'(value);
          index++;
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMN = columns();

  logic [WORD_BITS-1:0]  expected;
  logic [CHECK_BITS-1:0] syndrome;

  // SYNDROME
  sc_secded_encode u_encode (
    .data     (codeword[DATA_BITS-1:0]),
    .codeword (expected)
  );

  assign syndrome = codeword[WORD_BITS-1:DATA_BITS] ^ expected[WORD_BITS-1:DATA_BITS];

  // Every odd syndrome names one column, so odd weight is a single error.
  assign single_error = ^syndrome;
  assign double_error = (syndrome != '0) & ~single_error;

  // CORRECTION
  always_comb begin
    for (int column = 0; column < DATA_BITS; column++) begin
      data[column] = codeword[column] ^ (syndrome == COLUMN[column]);
    end
  end

endmodule

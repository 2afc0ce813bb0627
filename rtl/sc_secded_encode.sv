// Hsiao (64,57) SECDED encoder with the check bits above the data.
module sc_secded_encode
  import sc_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] codeword
);

  localparam int CHECK_BITS = WORD_BITS - DATA_BITS;

  // COLUMN TABLE
  // Data bit i takes the i-th odd-weight column in order of weight, then value:
  // the 35 columns of weight 3, the 21 of weight 5 and the all-ones column.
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

  function automatic logic [CHECK_BITS-1:0][DATA_BITS-1:0] rows();
    logic [DATA_BITS-1:0][CHECK_BITS-1:0] column_table;
    logic [CHECK_BITS-1:0][DATA_BITS-1:0] table_out;
    column_table = columns();
    for (int row = 0; row < CHECK_BITS; row++) begin
      for (int column = 0; column < DATA_BITS; column++) begin
        table_out[row][column] = column_table[column][row];
      end
    end
    return table_out;
  endfunction

  localparam logic [CHECK_BITS-1:0][DATA_BITS-1:0] ROW = rows();

  // CHECK BITS
  always_comb begin
    codeword[DATA_BITS-1:0] = data;
    for (int row = 0; row < CHECK_BITS; row++) begin
      codeword[DATA_BITS+row] = ^(data & ROW[row]);
    end
  end

endmodule

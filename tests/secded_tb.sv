// SECDED check bench: every single-bit error is corrected and every double error is flagged.
module secded_tb;
  import sc_pkg::*;

  logic [DATA_BITS-1:0] data;
  logic [DATA_BITS-1:0] decoded;
  logic [WORD_BITS-1:0] codeword;
  logic [WORD_BITS-1:0] received;
  logic                 single_error;
  logic                 double_error;
  int                   failures;
  int                   words;

  sc_secded_encode u_encode (
    .data     (data),
    .codeword (codeword)
  );

  sc_secded_decode u_decode (
    .codeword     (received),
    .data         (decoded),
    .single_error (single_error),
    .double_error (double_error)
  );

  task automatic expect_word(input string what, input logic [DATA_BITS-1:0] want, input logic single,
                             input logic double);
    if (decoded !== want || single_error !== single || double_error !== double) begin
      failures++;
      if (failures <= 10) begin
        $display("ERROR %s: data %h decoded %h single %b double %b", what, data, decoded, single_error,
                 double_error);
      end
    end
  endtask

  // PATTERNS
  // Zeros, ones, walking ones and random words, each clean, with every
  // single-bit error and with a spread of double errors.
  initial begin
    failures = 0;
    words = 0;
    for (int trial = 0; trial < 3 + DATA_BITS + 64; trial++) begin
      if (trial == 0) begin
        data = '0;
      end else if (trial == 1) begin
        data = '1;
      end else if (trial < 2 + DATA_BITS) begin
        data = DATA_BITS'(1) << (trial - 2);
      end else begin
        data = DATA_BITS'({$urandom, $urandom});
      end
      received = 'x;
      #1;
      received = codeword;
      #1;
      expect_word("clean", data, 1'b0, 1'b0);
      for (int first = 0; first < WORD_BITS; first++) begin
        received = codeword ^ (WORD_BITS'(1) << first);
        #1;
        expect_word($sformatf("bit %0d flipped", first), data, 1'b1, 1'b0);
        for (int second = first + 1 + trial % 7; second < WORD_BITS; second += 7) begin
          received = codeword ^ (WORD_BITS'(1) << first) ^ (WORD_BITS'(1) << second);
          #1;
          if (single_error !== 1'b0 || double_error !== 1'b1) begin
            failures++;
            if (failures <= 10) begin
              $display("ERROR bits %0d and %0d flipped: single %b double %b", first, second, single_error,
                       double_error);
            end
          end
        end
      end
      words++;
    end
    $display("secded: %0d words, failures %0d", words, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

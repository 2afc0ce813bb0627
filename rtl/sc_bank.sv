// Meter bank: read-modify-write pipeline with SECDED and bypass.
module sc_bank
  import sc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 init_done,

  input  logic                 refill_valid,
  input  logic [6:0]           refill_entry,
  input  logic [7:0]           refill_pass,

  input  logic                 queue_valid,
  input  logic [6:0]           queue_entry,
  input  logic [5:0]           queue_packets,
  input  logic [19:0]          queue_bytes,
  output logic                 queue_take,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [6:0]           access_entry,
  input  logic [DATA_BITS-1:0] access_data,
  output logic                 access_take,
  output logic                 access_done,
  output logic [DATA_BITS-1:0] access_result,

  output logic                 profile_request,
  output logic [4:0]           profile_index,
  input  logic [131:0]         profile_data,

  output logic                 slice_write,
  output logic [6:0]           slice_entry,
  output logic                 slice_value,

  output logic                 event_valid,
  output logic [31:0]          event_data,

  output logic                 ecc_corrected,
  output logic                 ecc_uncorrectable,
  output logic [9:0]           ecc_meter,

  input  logic                 inject_armed,
  input  logic [63:0]          inject_mask,
  output logic                 inject_taken
);

  typedef enum logic [1:0] {
    CHARGE,
    REFILL,
    READ,
    WRITE
  } operation_t;

  typedef logic [DATA_BITS-1:0] word_t;

  localparam logic [26:0] BYTE_FLOOR   = 27'h400_0000;   // -2^26
  localparam logic [22:0] PACKET_FLOOR = 23'h40_0000;    // -2^22

  // a + b + carry in one adder
  function automatic logic [27:0] add_bytes(input logic [27:0] a, input logic [27:0] b, input logic carry);
    return 28'(({a, 1'b1} + {b, carry}) >> 1);
  endfunction

  function automatic logic [23:0] add_packets(input logic [23:0] a, input logic [23:0] b, input logic carry);
    return 24'(({a, 1'b1} + {b, carry}) >> 1);
  endfunction

  // INITIALIZATION
  logic [7:0] init_count;   // bit 7 is the done flag

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
    end else if (!init_count[7]) begin
      init_count <= init_count + 8'd1;
    end
  end

  assign init_done = init_count[7];

  // Forward declarations of later stages
  logic        p1_valid;
  logic [6:0]  p1_entry;
  logic        p2_valid;
  logic [6:0]  p2_entry;
  logic [4:0]  p2_index;
  logic        c_valid;
  logic [6:0]  c_entry;
  logic [4:0]  c_index;
  logic        w_valid;
  logic [6:0]  w_entry;
  word_t       w_word;
  logic [1:0]  history_valid;
  logic [6:0]  history_entry;
  word_t       history_word [3];

  // STAGE A
  operation_t  a_operation;
  logic [6:0]  a_entry;
  word_t       a_payload;
  logic        a_take;

  assign access_take = access_valid & init_done & ~refill_valid;
  assign queue_take  = queue_valid & init_done & ~refill_valid & ~access_valid;
  assign a_take      = refill_valid | access_take | queue_take;

  always_comb begin
    if (refill_valid) begin
      a_operation = REFILL;
      a_entry     = refill_entry;
      a_payload   = DATA_BITS'(refill_pass);
    end else if (access_valid) begin
      a_operation = access_write ? WRITE : READ;
      a_entry     = access_entry;
      a_payload   = access_data;
    end else begin
      a_operation = CHARGE;
      a_entry     = queue_entry;
      a_payload   = DATA_BITS'({queue_packets, queue_bytes});
    end
  end

  // SRAM
  logic [WORD_BITS-1:0] ram_read_data;
  logic                 ram_write;
  logic [6:0]           ram_write_address;
  logic [WORD_BITS-1:0] ram_write_data;

  sc_ram_128x64 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (a_take),
    .read_address  (a_entry),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_mask    ({WORD_BITS{1'b1}}),
    .read_data     (ram_read_data)
  );

  // STAGE R
  logic        r_clk;
  logic        r_valid;
  operation_t  r_operation;
  logic [6:0]  r_entry;
  word_t       r_payload;   // access data, charge amounts or pass count

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_take;
    end
  end

  sc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (a_take),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_operation <= a_operation;
    r_entry     <= a_entry;
    r_payload   <= a_payload;
  end

  word_t       r_corrected;
  logic        r_single_error;
  logic        r_double_error;
  logic [4:0]  r_match;   // bit k: the operation issued k+1 cycles earlier has this entry
  logic        r_hit;

  sc_secded_decode u_decode (
    .codeword     (ram_read_data),
    .data         (r_corrected),
    .single_error (r_single_error),
    .double_error (r_double_error)
  );

  // Bypass match against the five older operations
  assign r_match[0] = p1_valid & (p1_entry == r_entry);
  assign r_match[1] = p2_valid & (p2_entry == r_entry);
  assign r_match[2] = c_valid & (c_entry == r_entry);
  assign r_match[3] = w_valid & (w_entry == r_entry);
  assign r_match[4] = history_valid[0] & (history_entry == r_entry);
  assign r_hit      = |r_match;

  // STAGE P1
  // Registers named _n hold the complement. The library has only QN flops,
  // so their QN pin gives the true value without an inverter.
  logic        p1_clk;
  operation_t  p1_operation;
  word_t       p1_word_n;
  logic [4:0]  p1_match;
  logic        p1_single_error_n;
  logic        p1_double_error;
  logic [25:0] p1_payload_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= r_valid;
    end
  end

  sc_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  // A register write takes its own data in place of the read word. It still
  // counts the errors of that read, but never takes a bypassed word.
  always_ff @(posedge p1_clk) begin
    p1_operation      <= r_operation;
    p1_entry          <= r_entry;
    p1_word_n         <= ~((r_operation == WRITE) ? r_payload : r_corrected);
    p1_match          <= (r_operation == WRITE) ? 5'b0 : r_match;
    p1_single_error_n <= ~(r_single_error & ~r_hit);
    p1_double_error   <= r_double_error & ~r_hit;
    p1_payload_n      <= ~r_payload[25:0];
  end

  logic        p1_kill;
  logic [4:0]  p1_index;

  assign p1_kill = p1_double_error & (p1_operation != WRITE);

  // Newest profile index
  always_comb begin
    if (p1_match[0]) begin
      p1_index = p2_index;
    end else if (p1_match[1]) begin
      p1_index = c_index;
    end else if (p1_match[2]) begin
      p1_index = w_word[PROFILE_MSB:PROFILE_LSB];
    end else if (p1_match[3]) begin
      p1_index = history_word[0][PROFILE_MSB:PROFILE_LSB];
    end else if (p1_match[4]) begin
      p1_index = history_word[1][PROFILE_MSB:PROFILE_LSB];
    end else if (p1_kill) begin
      p1_index = '0;
    end else begin
      p1_index = ~p1_word_n[PROFILE_MSB:PROFILE_LSB];
    end
  end

  assign profile_request = p1_valid & (p1_operation == REFILL);
  assign profile_index   = p1_index;

  // STAGE P2
  logic        p2_clk;
  operation_t  p2_operation;
  word_t       p2_word;
  logic [4:0]  p2_match;
  logic        p2_single_error;
  logic        p2_double_error;
  logic [25:0] p2_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  sc_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_operation    <= p1_operation;
    p2_entry        <= p1_entry;
    p2_word         <= ~p1_word_n;
    p2_match        <= p1_match;
    p2_single_error <= ~p1_single_error_n;
    p2_double_error <= p1_double_error;
    p2_payload      <= ~p1_payload_n;
    p2_index        <= p1_index;
  end

  logic        p2_kill;
  word_t       p2_base;

  assign p2_kill = p2_double_error & (p2_operation != WRITE);

  // Bypass preselect. The operation one cycle older is still in C, so its
  // word is chosen in stage C from the W register.
  always_comb begin
    if (p2_match[1]) begin
      p2_base = w_word;
    end else if (p2_match[2]) begin
      p2_base = history_word[0];
    end else if (p2_match[3]) begin
      p2_base = history_word[1];
    end else if (p2_match[4]) begin
      p2_base = history_word[2];
    end else if (p2_kill) begin
      p2_base = '0;
    end else begin
      p2_base = p2_word;
    end
  end

  // Profile fields
  logic [7:0]  byte_rate_fraction;
  logic [15:0] byte_rate_integer;
  logic [23:0] byte_burst;
  logic [23:0] byte_resume;
  logic [7:0]  packet_rate_fraction;
  logic [11:0] packet_rate_integer;
  logic [19:0] packet_burst;
  logic [19:0] packet_resume;

  assign byte_rate_fraction   = profile_data[BYTE_RATE_LSB +: 8];
  assign byte_rate_integer    = profile_data[BYTE_RATE_LSB + 8 +: 16];
  assign byte_burst           = profile_data[BYTE_BURST_LSB +: 24];
  assign byte_resume          = profile_data[BYTE_RESUME_LSB +: 24];
  assign packet_rate_fraction = profile_data[PACKET_RATE_LSB +: 8];
  assign packet_rate_integer  = profile_data[PACKET_RATE_LSB + 8 +: 12];
  assign packet_burst         = profile_data[PACKET_BURST_LSB +: 20];
  assign packet_resume        = profile_data[PACKET_RESUME_LSB +: 20];

  // Dither
  logic [7:0]  pass_reversed;
  logic        byte_dither;
  logic        packet_dither;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      pass_reversed[position] = p2_payload[7 - position];
    end
  end

  assign byte_dither   = pass_reversed < byte_rate_fraction;
  assign packet_dither = pass_reversed < packet_rate_fraction;

  // Addends. A charge adds ~amount plus a carry, a refill the rate plus its dither.
  logic [20:0] p2_byte_addend;
  logic        p2_byte_carry;
  logic [12:0] p2_packet_addend;
  logic        p2_packet_carry;

  always_comb begin
    if (p2_operation == REFILL) begin
      p2_byte_addend   = 21'(byte_rate_integer);
      p2_byte_carry    = byte_dither;
      p2_packet_addend = 13'(packet_rate_integer);
      p2_packet_carry  = packet_dither;
    end else begin
      p2_byte_addend   = ~{1'b0, p2_payload[19:0]};
      p2_byte_carry    = 1'b1;
      p2_packet_addend = ~{7'b0, p2_payload[25:20]};
      p2_packet_carry  = 1'b1;
    end
  end

  // STAGE C
  logic        c_clk;
  logic        c_from_w;
  word_t       c_pre_word_n;
  logic        c_charge;
  logic        c_refill;
  logic        c_access_n;
  logic        c_single_error_n;
  logic        c_double_error_n;
  logic [20:0] c_byte_addend;
  logic        c_byte_carry;
  logic [12:0] c_packet_addend;
  logic        c_packet_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= p2_valid;
    end
  end

  sc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_entry          <= p2_entry;
    c_index          <= p2_index;
    c_from_w         <= p2_match[0];
    c_pre_word_n     <= ~p2_base;
    c_charge         <= (p2_operation == CHARGE) & ~p2_kill;
    c_refill         <= (p2_operation == REFILL) & ~p2_kill;
    c_access_n       <= ~((p2_operation == READ) | (p2_operation == WRITE));
    c_single_error_n <= ~p2_single_error;
    c_double_error_n <= ~p2_double_error;
    c_byte_addend    <= p2_byte_addend;
    c_byte_carry     <= p2_byte_carry;
    c_packet_addend  <= p2_packet_addend;
    c_packet_carry   <= p2_packet_carry;
  end

  // Profile register. The burst and resume levels are taken as distances
  // from the rate, so stage C finds both limits with one add each.
  logic        profile_clk;
  logic [23:0] c_byte_burst_n;
  logic [24:0] c_byte_burst_gap;
  logic [24:0] c_byte_resume_gap;
  logic        c_byte_burst_releases;
  logic [19:0] c_packet_burst_n;
  logic [20:0] c_packet_burst_gap;
  logic [20:0] c_packet_resume_gap;
  logic        c_packet_burst_releases;

  sc_clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (p2_valid & (p2_operation == REFILL)),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    c_byte_burst_n          <= ~byte_burst;
    c_byte_burst_gap        <= 25'(byte_rate_integer) - 25'(byte_burst);
    c_byte_resume_gap       <= 25'(byte_rate_integer) - 25'(byte_resume);
    c_byte_burst_releases   <= byte_burst >= byte_resume;
    c_packet_burst_n        <= ~packet_burst;
    c_packet_burst_gap      <= 21'(packet_rate_integer) - 21'(packet_burst);
    c_packet_resume_gap     <= 21'(packet_rate_integer) - 21'(packet_resume);
    c_packet_burst_releases <= packet_burst >= packet_resume;
  end

  word_t       c_base;
  logic [27:0] c_bytes;
  logic [27:0] byte_sum;
  logic [27:0] byte_over;     // sum minus burst
  logic [27:0] byte_margin;   // sum minus resume
  logic        byte_floor;
  logic        byte_clamp;
  logic        byte_release;
  logic [23:0] c_packets;
  logic [23:0] packet_sum;
  logic [23:0] packet_over;
  logic [23:0] packet_margin;
  logic        packet_floor;
  logic        packet_clamp;
  logic        packet_release;
  word_t       c_word;
  logic        c_byte_changed;
  logic        c_packet_changed;

  assign c_base = c_from_w ? w_word : ~c_pre_word_n;

  // Byte bucket
  assign c_bytes     = {c_base[BYTES_MSB], c_base[BYTES_MSB:BYTES_LSB]};
  assign byte_sum    = add_bytes(c_bytes, {{7{c_byte_addend[20]}}, c_byte_addend}, c_byte_carry);
  assign byte_over   = add_bytes(c_bytes, {{3{c_byte_burst_gap[24]}}, c_byte_burst_gap}, c_byte_carry);
  assign byte_margin = add_bytes(c_bytes, {{3{c_byte_resume_gap[24]}}, c_byte_resume_gap}, c_byte_carry);

  assign byte_floor   = byte_sum[27] & ~byte_sum[26];
  assign byte_clamp   = ~byte_over[27];
  assign byte_release = byte_clamp ? c_byte_burst_releases : ~byte_margin[27];

  // Packet bucket
  assign c_packets     = {c_base[PACKETS_MSB], c_base[PACKETS_MSB:PACKETS_LSB]};
  assign packet_sum    = add_packets(c_packets, {{11{c_packet_addend[12]}}, c_packet_addend}, c_packet_carry);
  assign packet_over   = add_packets(c_packets, {{3{c_packet_burst_gap[20]}}, c_packet_burst_gap}, c_packet_carry);
  assign packet_margin = add_packets(c_packets, {{3{c_packet_resume_gap[20]}}, c_packet_resume_gap}, c_packet_carry);

  assign packet_floor   = packet_sum[23] & ~packet_sum[22];
  assign packet_clamp   = ~packet_over[23];
  assign packet_release = packet_clamp ? c_packet_burst_releases : ~packet_margin[23];

  // New word
  always_comb begin
    c_word = c_base;
    if (c_charge) begin
      c_word[BYTES_MSB:BYTES_LSB]     = byte_floor ? BYTE_FLOOR : byte_sum[26:0];
      c_word[PACKETS_MSB:PACKETS_LSB] = packet_floor ? PACKET_FLOOR : packet_sum[22:0];
      c_word[BYTE_SUPP]               = c_base[BYTE_SUPP] | byte_sum[27];
      c_word[PACKET_SUPP]             = c_base[PACKET_SUPP] | packet_sum[23];
    end
    if (c_refill) begin
      c_word[BYTES_MSB:BYTES_LSB]     = byte_clamp ? {3'b0, ~c_byte_burst_n} : byte_sum[26:0];
      c_word[PACKETS_MSB:PACKETS_LSB] = packet_clamp ? {3'b0, ~c_packet_burst_n} : packet_sum[22:0];
      c_word[BYTE_SUPP]               = c_base[BYTE_SUPP] & ~byte_release;
      c_word[PACKET_SUPP]             = c_base[PACKET_SUPP] & ~packet_release;
    end
  end

  // Flag changes, which only a charge or a refill can make
  assign c_byte_changed   = c_word[BYTE_SUPP] ^ c_base[BYTE_SUPP];
  assign c_packet_changed = c_word[PACKET_SUPP] ^ c_base[PACKET_SUPP];

  // STAGE W
  logic        w_clk;
  logic        w_byte_changed;
  logic        w_packet_changed;
  logic        w_access;
  logic        w_single_error;
  logic        w_double_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= c_valid;
    end
  end

  sc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_entry          <= c_entry;
    w_word           <= c_word;
    w_byte_changed   <= c_byte_changed;
    w_packet_changed <= c_packet_changed;
    w_access         <= ~c_access_n;
    w_single_error   <= ~c_single_error_n;
    w_double_error   <= ~c_double_error_n;
  end

  // SRAM write. The initialization sweep writes the reset word, which
  // encodes to all zeros. Injection also applies to those writes.
  logic [WORD_BITS-1:0] w_codeword;

  sc_secded_encode u_encode (
    .data     (w_word),
    .codeword (w_codeword)
  );

  assign ram_write         = w_valid | ~init_done;
  assign ram_write_address = init_done ? w_entry : init_count[6:0];
  assign ram_write_data    = (w_codeword & {WORD_BITS{init_done}}) ^ (inject_mask & {WORD_BITS{inject_armed}});
  assign inject_taken      = ram_write & inject_armed;

  // Results
  logic [9:0] w_meter;

  assign w_meter = meter_of(3'(BANK), w_entry);

  assign slice_write = w_valid;
  assign slice_entry = w_entry;
  assign slice_value = w_word[BYTE_SUPP] | w_word[PACKET_SUPP];

  assign event_valid = w_valid & (w_byte_changed | w_packet_changed);
  assign event_data  = {1'b1, w_meter, w_byte_changed, w_word[BYTE_SUPP], w_packet_changed, w_word[PACKET_SUPP], 17'b0};

  assign access_done   = w_valid & w_access;
  assign access_result = w_word;

  assign ecc_corrected     = w_valid & w_single_error;
  assign ecc_uncorrectable = w_valid & w_double_error;
  assign ecc_meter         = w_meter;

  // WRITE HISTORY
  // Three slots are enough because the preselect in P2 takes the fourth
  // write since the read from the W register.
  logic history_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[0], w_valid};
    end
  end

  sc_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (w_valid | history_valid[0] | history_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_entry   <= w_entry;
    history_word[0] <= w_word;
    history_word[1] <= history_word[0];
    history_word[2] <= history_word[1];
  end

endmodule

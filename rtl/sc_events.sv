// Event queue: bank event buffers, round-robin collector, SRAM and head copy.
module sc_events
  import sc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [BANKS-1:0]                 event_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANKS-1:0][EVENT_BITS-1:0] event_data,  // valid and time bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                       lost_increment,

  input  logic                             event_read,
  output logic [EVENT_BITS-1:0]            event_rdata,
  output logic [7:0]                       event_count
);

  localparam int STAMP_BITS  = 17;
  localparam int STORED_BITS = EVENT_BITS - 1;  // valid bit is implied

  // Per position: no bit below it is set, or exactly one. Bit BANKS covers the whole vector.
  function automatic logic [BANKS:0] none_below(input logic [BANKS-1:0] vector);
    none_below[0] = 1'b1;
    for (int b = 1; b <= BANKS; b++) begin
      none_below[b] = none_below[b-1] && !vector[b-1];
    end
  endfunction

  function automatic logic [BANKS:0] one_below(input logic [BANKS-1:0] vector);
    logic [BANKS:0] none;
    none = none_below(vector);
    one_below[0] = 1'b0;
    for (int b = 1; b <= BANKS; b++) begin
      one_below[b] = (one_below[b-1] && !vector[b-1]) || (none[b-1] && vector[b-1]);
    end
  endfunction

  // CYCLE COUNTER
  logic [STAMP_BITS-1:0] cycle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 1'b1;
    end
  end

  // QUEUE STATE
  logic [BANKS-1:0]                  buffer_valid_q;
  logic [BANKS-1:0][STORED_BITS-1:0] buffer_data_q;
  logic [BANKS-1:0]                  mask_q;          // banks at or after the round-robin pointer
  logic [BANKS-1:0]                  first_pick_q;    // taken into write_slot_q
  logic [BANKS-1:0]                  second_pick_q;   // taken into write_slot_q + 1
  logic [6:0]                        write_slot_q;
  logic [6:0]                        read_slot_q;
  logic [7:0]                        count_q;

  // THIS CYCLE
  logic             take_first;
  logic             take_second;
  logic [BANKS-1:0] taken;
  logic [BANKS-1:0] last_taken;
  logic [BANKS-1:0] store;
  logic [BANKS-1:0] lost;
  logic             remove;
  logic [1:0]       taken_count;

  assign take_first  = |first_pick_q;
  assign take_second = |second_pick_q;
  assign taken       = first_pick_q | second_pick_q;
  assign last_taken  = take_second ? second_pick_q : first_pick_q;
  assign taken_count = {1'b0, take_first} + {1'b0, take_second};

  assign store  = event_valid & (~buffer_valid_q | taken);
  assign lost   = event_valid & buffer_valid_q & ~taken;
  assign remove = event_read && count_q != 8'd0;

  always_comb begin
    lost_increment = '0;
    for (int b = 0; b < BANKS; b++) begin
      lost_increment = lost_increment + 4'(lost[b]);
    end
  end

  // NEXT STATE
  logic [BANKS-1:0] buffer_valid_next;
  logic [BANKS-1:0] mask_next;
  logic [6:0]       write_slot_next;
  logic [7:0]       count_next;

  assign buffer_valid_next = store | (buffer_valid_q & ~taken);
  assign write_slot_next   = write_slot_q + 7'(taken_count);
  assign count_next        = count_q + 8'(taken_count) - 8'(remove);

  // The mask after bank 7 is empty, which the picks treat as a full one
  assign mask_next = take_first ? ~(last_taken | (last_taken - BANKS'(1))) : mask_q;

  // COLLECTOR
  // The picks of a cycle are made a cycle ahead from the next state, so the
  // SRAM write and the loss count start from flops. A bank is picked first
  // when no occupied buffer precedes it in round-robin order, second when one does.
  logic [BANKS-1:0] upper;
  logic [BANKS:0]   upper_none;
  logic [BANKS:0]   upper_one;
  logic [BANKS:0]   valid_none;
  logic [BANKS:0]   valid_one;
  logic [BANKS-1:0] first_candidate;
  logic [BANKS-1:0] second_candidate;
  logic             room_one;
  logic             room_two;

  assign upper      = buffer_valid_next & mask_next;
  assign upper_none = none_below(upper);
  assign upper_one  = one_below(upper);
  assign valid_none = none_below(buffer_valid_next);
  assign valid_one  = one_below(buffer_valid_next);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (mask_next[b]) begin
        first_candidate[b]  = buffer_valid_next[b] && upper_none[b];
        second_candidate[b] = buffer_valid_next[b] && upper_one[b];
      end else begin
        first_candidate[b]  = buffer_valid_next[b] && upper_none[BANKS] && valid_none[b];
        second_candidate[b] = buffer_valid_next[b] && ((upper_none[BANKS] && valid_one[b]) ||
                                                       (upper_one[BANKS] && valid_none[b]));
      end
    end
  end

  // Room for one below 128, for a second below 127 and only from an even slot
  assign room_one = !count_next[7];
  assign room_two = room_one && count_next != 8'd127 && !write_slot_next[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid_q <= '0;
      mask_q         <= '1;
      first_pick_q   <= '0;
      second_pick_q  <= '0;
      write_slot_q   <= '0;
      read_slot_q    <= '0;
      count_q        <= '0;
    end else begin
      buffer_valid_q <= buffer_valid_next;
      mask_q         <= mask_next;
      first_pick_q   <= first_candidate & {BANKS{room_one}};
      second_pick_q  <= second_candidate & {BANKS{room_two}};
      write_slot_q   <= write_slot_next;
      read_slot_q    <= read_slot_q + 7'(remove);
      count_q        <= count_next;
    end
  end

  assign event_count = count_q;

  // BANK BUFFERS
  for (genvar b = 0; b < BANKS; b++) begin : g_buffer
    logic buffer_clk;

    sc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_data_q[b] <= {event_data[b][EVENT_BITS-2:STAMP_BITS], cycle_q};
    end
  end

  // SRAM WRITE
  logic [STORED_BITS-1:0] first_event;
  logic [STORED_BITS-1:0] second_event;
  logic                   write_low;
  logic                   write_high;
  logic [5:0]             write_word;
  logic [63:0]            write_data;
  logic [63:0]            write_mask;

  always_comb begin
    first_event  = '0;
    second_event = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_event  = first_event | (buffer_data_q[b] & {STORED_BITS{first_pick_q[b]}});
      second_event = second_event | (buffer_data_q[b] & {STORED_BITS{second_pick_q[b]}});
    end
  end

  assign write_low  = take_first && !write_slot_q[0];
  assign write_high = (take_first && write_slot_q[0]) || take_second;
  assign write_word = write_slot_q[6:1];
  assign write_data = {1'b1, write_slot_q[0] ? first_event : second_event, 1'b1, first_event};
  assign write_mask = {{32{write_high}}, {32{write_low}}};

  // HEAD COPY
  // Removing an odd slot moves the head to the next word, whose SRAM read is
  // issued in the same cycle. The SRAM returns the word without the writes
  // of that cycle, so a half written in the issue cycle is marked fresh and
  // kept when the read data is loaded in the cycle after.
  logic [5:0]  next_word;
  logic        prefetch;
  logic        head_hit;
  logic [1:0]  head_write;
  logic [63:0] ram_read_data;
  logic [63:0] head_q;
  logic        pending_q;     // prefetched word arrives this cycle
  logic [1:0]  fresh_q;       // halves written in the issue cycle

  assign next_word  = read_slot_q[6:1] + 6'd1;
  assign prefetch   = remove && read_slot_q[0];
  assign head_hit   = write_word == (prefetch ? next_word : read_slot_q[6:1]);
  assign head_write = {write_high, write_low} & {2{head_hit}};

  sc_ram_64x64 u_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (prefetch),
    .read_address  (next_word),
    .write_enable  (take_first),
    .write_address (write_word),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_data     (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      fresh_q   <= '0;
    end else begin
      pending_q <= prefetch;
      fresh_q   <= head_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (head_write[h]) begin
        head_q[32*h +: 32] <= write_data[32*h +: 32];
      end else if (pending_q && !fresh_q[h]) begin
        head_q[32*h +: 32] <= ram_read_data[32*h +: 32];
      end
    end
  end

  // READ PORT
  // A read in the cycle the prefetched word arrives is served from the SRAM
  // output. The head is then always an even slot.
  always_comb begin
    event_rdata = '0;
    if (count_q != 8'd0) begin
      if (pending_q) begin
        event_rdata = fresh_q[0] ? head_q[31:0] : ram_read_data[31:0];
      end else if (read_slot_q[0]) begin
        event_rdata = head_q[63:32];
      end else begin
        event_rdata = head_q[31:0];
      end
    end
  end

endmodule

// Core-side register block: decode, counters, read multiplexer and meter access.
module sc_regs
  import sc_pkg::*;
#(
  parameter int PROFILES = 8
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            request_level,
  input  logic [11:0]                     hold_address,
  input  logic                            hold_write,
  input  logic [31:0]                     hold_wdata,
  output logic                            acknowledge_level,
  output logic [31:0]                     read_data,
  output logic                            irq_level,

  input  logic                            init_done,
  output logic                            active,
  output logic [PIPES-1:0]                monitor,

  output logic [BANKS-1:0]                access_valid,
  output logic                            access_write,
  output logic [6:0]                      access_entry,
  output logic [DATA_BITS-1:0]            access_data,
  input  logic [BANKS-1:0]                access_take,
  input  logic [BANKS-1:0]                access_done,
  input  logic [BANKS-1:0][DATA_BITS-1:0] access_result,

  input  logic [BANKS-1:0][2:0]           drop_increment,
  input  logic [3:0]                      lost_increment,
  input  logic                            range_error,
  input  logic [BANKS-1:0]                ecc_corrected,
  input  logic [BANKS-1:0]                ecc_uncorrectable,
  input  logic [BANKS-1:0][9:0]           ecc_meter,

  output logic [BANKS-1:0]                inject_armed,
  output logic [WORD_BITS-1:0]            inject_mask,
  input  logic [BANKS-1:0]                inject_taken,

  output logic                            profile_write,
  output logic [4:0]                      profile_select,
  output logic [2:0]                      profile_field,
  output logic [23:0]                     profile_wdata,
  output logic [4:0]                      profile_read_select,
  output logic [2:0]                      profile_read_field,
  input  logic [23:0]                     profile_rdata,

  output logic                            event_read,
  input  logic [31:0]                     event_rdata,
  input  logic [7:0]                      event_count
);

  localparam logic [23:0] ID_VALUE = 24'h534301;

  localparam logic [7:0] ADDR_ID                = 8'h00;
  localparam logic [7:0] ADDR_CONTROL           = 8'h01;
  localparam logic [7:0] ADDR_STATUS            = 8'h02;
  localparam logic [7:0] ADDR_EVENT             = 8'h03;
  localparam logic [7:0] ADDR_LOST_EVENTS       = 8'h04;
  localparam logic [7:0] ADDR_PROFILE_RANGE     = 8'h05;
  localparam logic [7:0] ADDR_ECC_CORRECTED     = 8'h06;
  localparam logic [7:0] ADDR_ECC_UNCORRECTABLE = 8'h07;
  localparam logic [7:0] ADDR_ECC_LAST_METER    = 8'h08;
  localparam logic [7:0] ADDR_ECC_INJECT        = 8'h09;
  localparam logic [7:0] ADDR_METER_INDEX       = 8'h10;
  localparam logic [7:0] ADDR_METER_BYTES       = 8'h11;
  localparam logic [7:0] ADDR_METER_PACKETS     = 8'h12;
  localparam logic [7:0] ADDR_METER_STATE       = 8'h13;
  localparam logic [7:0] ADDR_METER_COMMAND     = 8'h14;
  localparam logic [4:0] ADDR_DROP_COUNT        = 5'b00100;   // 0x20 to 0x27

  // Saturating counter step, cleared first when written.
  function automatic logic [31:0] count_step(input logic [31:0] count, input logic clear, input logic [3:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count & {32{~clear}}} + {29'd0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // REQUEST DECODE
  logic request_q;
  logic busy;
  logic decode;
  logic write_decode;
  logic read_decode;
  logic [31:0] read_value;

  sc_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_q)
  );

  // COMMAND CAPTURE
  // The hold registers cross unsynchronized. They are loaded with the request
  // level, so they have settled for a full cycle once request_q is 1. They
  // are copied here once, and the core decodes from the copy a cycle later,
  // so the crossing ends at these flops.
  logic        command_valid;
  logic [11:0] command_address;
  logic        command_write;
  logic [31:0] command_wdata;

  always_ff @(posedge clk) begin
    command_valid <= request_q;
    if (request_q) begin
      command_address <= hold_address;
      command_write   <= hold_write;
      command_wdata   <= hold_wdata;
    end
  end

  assign decode       = ~rst & command_valid & ~acknowledge_level & ~busy;
  assign write_decode = decode & command_write;
  assign read_decode  = decode & ~command_write;

  logic       low_page;
  logic       profile_page;
  logic [7:0] offset;
  logic       profile_exists;

  assign low_page       = command_address[11:8] == 4'h0;
  assign profile_page   = command_address[11:8] == 4'h1;
  assign offset         = command_address[7:0];
  assign profile_exists = profile_page & (32'(offset[7:3]) < PROFILES) & (offset[2:0] < 3'd6);

  logic select_control;
  logic select_inject;
  logic select_index;
  logic select_bytes;
  logic select_packets;
  logic select_state;
  logic select_command;
  logic select_lost;
  logic select_range;
  logic select_corrected;
  logic select_uncorrectable;
  logic select_last_meter;
  logic select_drop;

  assign select_control       = low_page & (offset == ADDR_CONTROL);
  assign select_inject        = low_page & (offset == ADDR_ECC_INJECT);
  assign select_index         = low_page & (offset == ADDR_METER_INDEX);
  assign select_bytes         = low_page & (offset == ADDR_METER_BYTES);
  assign select_packets       = low_page & (offset == ADDR_METER_PACKETS);
  assign select_state         = low_page & (offset == ADDR_METER_STATE);
  assign select_command       = low_page & (offset == ADDR_METER_COMMAND);
  assign select_lost          = low_page & (offset == ADDR_LOST_EVENTS);
  assign select_range         = low_page & (offset == ADDR_PROFILE_RANGE);
  assign select_corrected     = low_page & (offset == ADDR_ECC_CORRECTED);
  assign select_uncorrectable = low_page & (offset == ADDR_ECC_UNCORRECTABLE);
  assign select_last_meter    = low_page & (offset == ADDR_ECC_LAST_METER);
  assign select_drop          = low_page & (offset[7:3] == ADDR_DROP_COUNT);

  logic meter_start;

  assign meter_start = write_decode & select_command & ((command_wdata == 32'd1) | (command_wdata == 32'd2));

  // PROFILE AND EVENT PORTS
  assign profile_write       = write_decode & profile_exists;
  assign profile_select      = offset[7:3];
  assign profile_field       = offset[2:0];
  assign profile_wdata       = command_wdata[23:0];
  assign profile_read_select = offset[7:3];
  assign profile_read_field  = offset[2:0];

  assign event_read = read_decode & low_page & (offset == ADDR_EVENT);

  // HANDSHAKE AND METER ACCESS
  logic             done_any;
  logic [BANKS-1:0] pending;
  logic [9:0]       meter_index;

  assign done_any = |access_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_level <= 1'b0;
      busy              <= 1'b0;
      pending           <= '0;
    end else begin
      if (acknowledge_level) begin
        acknowledge_level <= request_q;
      end else begin
        acknowledge_level <= (decode & ~meter_start) | done_any;
      end

      if (meter_start) begin
        busy <= 1'b1;
      end else if (done_any) begin
        busy <= 1'b0;
      end

      if (meter_start) begin
        pending <= BANKS'(1) << bank_of(meter_index);
      end else begin
        pending <= pending & ~access_take;
      end
    end
  end

  assign access_valid = pending;

  // CONFIGURATION GROUP
  // Reset is in the enable because the reset is synchronous and needs the
  // gated clock. The counter group does the same.
  logic config_clk;

  sc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst | decode | done_any | (|inject_taken)),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic                 control_enable;
  logic                 irq_enable;
  logic [5:0]           inject_bit_a;
  logic [5:0]           inject_bit_b;
  logic                 inject_both;
  logic [2:0]           inject_bank;
  logic                 inject_armed_q;
  logic [26:0]          meter_bytes;
  logic [22:0]          meter_packets;
  logic [4:0]           meter_profile;
  logic                 meter_byte_supp;
  logic                 meter_packet_supp;
  logic [DATA_BITS-1:0] result;

  always_comb begin
    result = '0;
    for (int b = 0; b < BANKS; b++) begin
      result = result | (access_result[b] & {DATA_BITS{access_done[b]}});
    end
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      control_enable    <= 1'b0;
      irq_enable        <= 1'b0;
      monitor           <= '0;
      inject_bit_a      <= '0;
      inject_bit_b      <= '0;
      inject_both       <= 1'b0;
      inject_bank       <= '0;
      inject_armed_q    <= 1'b0;
      meter_index       <= '0;
      meter_bytes       <= '0;
      meter_packets     <= '0;
      meter_profile     <= '0;
      meter_byte_supp   <= 1'b0;
      meter_packet_supp <= 1'b0;
    end else begin
      if (write_decode & select_control) begin
        control_enable <= command_wdata[0];
        irq_enable     <= command_wdata[1];
        monitor        <= command_wdata[5:2];
      end

      // A new arming write wins over an injection taken in its decode cycle.
      if (write_decode & select_inject) begin
        inject_bit_a   <= command_wdata[5:0];
        inject_bit_b   <= command_wdata[13:8];
        inject_both    <= command_wdata[16];
        inject_bank    <= command_wdata[26:24];
        inject_armed_q <= command_wdata[31];
      end else if (|inject_taken) begin
        inject_armed_q <= 1'b0;
      end

      if (write_decode & select_index) begin
        meter_index <= command_wdata[9:0];
      end

      if (write_decode & select_bytes) begin
        meter_bytes <= command_wdata[26:0];
      end else if (done_any & ~access_write) begin
        meter_bytes <= result[BYTES_MSB:BYTES_LSB];
      end

      if (write_decode & select_packets) begin
        meter_packets <= command_wdata[22:0];
      end else if (done_any & ~access_write) begin
        meter_packets <= result[PACKETS_MSB:PACKETS_LSB];
      end

      if (write_decode & select_state) begin
        meter_profile     <= command_wdata[4:0];
        meter_byte_supp   <= command_wdata[8];
        meter_packet_supp <= command_wdata[9];
      end else if (done_any & ~access_write) begin
        meter_profile     <= result[PROFILE_MSB:PROFILE_LSB];
        meter_byte_supp   <= result[BYTE_SUPP];
        meter_packet_supp <= result[PACKET_SUPP];
      end
    end
  end

  // Command type and read data have no reset.
  always_ff @(posedge config_clk) begin
    if (meter_start) begin
      access_write <= command_wdata[1];
    end
    if (read_decode) begin
      read_data <= read_value;
    end
  end

  // INITIALIZATION COPY
  // Every bank clears its SRAM with the same counter from the same reset, so
  // a local copy of that counter carries the banks' done flag in every
  // cycle. active is taken from the copy because the AND of the eight banks'
  // flags across the bank row headed the longest queue and sweep paths.
  logic [7:0] init_count;   // bit 7 is the done flag

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
    end else if (!init_count[7]) begin
      init_count <= init_count + 8'd1;
    end
  end

  // Metering applies in the first cycle in which both flags are set, so
  // active is the AND of the two flops rather than a flop of its own.
  assign active       = control_enable & init_count[7];
  assign access_entry = meter_index[9:3];
  assign access_data  = {meter_packet_supp, meter_byte_supp, meter_profile, meter_packets, meter_bytes};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      inject_armed[b] = inject_armed_q & (inject_bank == 3'(b));
    end
  end

  assign inject_mask = (WORD_BITS'(1) << inject_bit_a) | ({WORD_BITS{inject_both}} & (WORD_BITS'(1) << inject_bit_b));

  // INTERRUPT
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= irq_enable & (event_count != 8'd0);
    end
  end

  // COUNT CAPTURE
  // Counts are registered here before they are added, because the drop and
  // loss counts reach the centre late in their cycle. Every counter therefore
  // takes the counts of the previous cycle.
  logic [BANKS-1:0][2:0] drop_increment_q;
  logic [3:0]            lost_increment_q;
  logic                  range_error_q;
  logic [BANKS-1:0]      ecc_corrected_q;
  logic [BANKS-1:0]      ecc_uncorrectable_q;
  logic [BANKS-1:0][9:0] ecc_meter_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_increment_q    <= '0;
      lost_increment_q    <= '0;
      range_error_q       <= 1'b0;
      ecc_corrected_q     <= '0;
      ecc_uncorrectable_q <= '0;
    end else begin
      drop_increment_q    <= drop_increment;
      lost_increment_q    <= lost_increment;
      range_error_q       <= range_error;
      ecc_corrected_q     <= ecc_corrected;
      ecc_uncorrectable_q <= ecc_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    ecc_meter_q <= ecc_meter;
  end

  // COUNTER GROUP
  logic counter_clk;
  logic count_any;

  assign count_any = (|lost_increment_q) | range_error_q | (|ecc_corrected_q) | (|ecc_uncorrectable_q) | (|drop_increment_q);

  sc_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (rst | write_decode | count_any),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  logic [3:0] corrected_increment;
  logic [3:0] uncorrectable_increment;
  logic [9:0] uncorrectable_meter;

  always_comb begin
    corrected_increment     = '0;
    uncorrectable_increment = '0;
    uncorrectable_meter     = ecc_meter_q[0];
    for (int b = 0; b < BANKS; b++) begin
      corrected_increment     = corrected_increment + 4'(ecc_corrected_q[b]);
      uncorrectable_increment = uncorrectable_increment + 4'(ecc_uncorrectable_q[b]);
      if (ecc_uncorrectable_q[b]) begin
        uncorrectable_meter = ecc_meter_q[b];
      end
    end
  end

  logic [31:0]            lost_events;
  logic [31:0]            profile_range;
  logic [31:0]            ecc_corrected_count;
  logic [31:0]            ecc_uncorrectable_count;
  logic                   last_meter_valid;
  logic [9:0]             last_meter;
  logic [BANKS-1:0][31:0] drop_count;

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      lost_events             <= '0;
      profile_range           <= '0;
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
      last_meter_valid        <= 1'b0;
      last_meter              <= '0;
      drop_count              <= '0;
    end else begin
      lost_events             <= count_step(lost_events, write_decode & select_lost, lost_increment_q);
      profile_range           <= count_step(profile_range, write_decode & select_range, {3'd0, range_error_q});
      ecc_corrected_count     <= count_step(ecc_corrected_count, write_decode & select_corrected, corrected_increment);
      ecc_uncorrectable_count <= count_step(ecc_uncorrectable_count, write_decode & select_uncorrectable, uncorrectable_increment);

      // An uncorrectable read in the clearing cycle is kept, like a count.
      if (|ecc_uncorrectable_q) begin
        last_meter_valid <= 1'b1;
        last_meter       <= uncorrectable_meter;
      end else if (write_decode & select_last_meter) begin
        last_meter_valid <= 1'b0;
        last_meter       <= '0;
      end

      for (int b = 0; b < BANKS; b++) begin
        drop_count[b] <= count_step(drop_count[b], write_decode & select_drop & (offset[2:0] == 3'(b)), {1'b0, drop_increment_q[b]});
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    if (profile_exists) begin
      read_value = {8'd0, profile_rdata};
    end else if (low_page) begin
      case (offset)
        ADDR_ID:                read_value = {ID_VALUE, 8'(PROFILES)};
        ADDR_CONTROL:           read_value = {26'd0, monitor, irq_enable, control_enable};
        ADDR_STATUS:            read_value = {16'd0, event_count, 6'd0, active, init_done};
        ADDR_EVENT:             read_value = event_rdata;
        ADDR_LOST_EVENTS:       read_value = lost_events;
        ADDR_PROFILE_RANGE:     read_value = profile_range;
        ADDR_ECC_CORRECTED:     read_value = ecc_corrected_count;
        ADDR_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable_count;
        ADDR_ECC_LAST_METER:    read_value = {last_meter_valid, 21'd0, last_meter};
        ADDR_ECC_INJECT:        read_value = {inject_armed_q, 4'd0, inject_bank, 7'd0, inject_both, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
        ADDR_METER_INDEX:       read_value = {22'd0, meter_index};
        ADDR_METER_BYTES:       read_value = {{5{meter_bytes[26]}}, meter_bytes};
        ADDR_METER_PACKETS:     read_value = {{9{meter_packets[22]}}, meter_packets};
        ADDR_METER_STATE:       read_value = {22'd0, meter_packet_supp, meter_byte_supp, 3'd0, meter_profile};
        8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27: read_value = drop_count[offset[2:0]];
        default:                read_value = '0;
      endcase
    end
  end

endmodule

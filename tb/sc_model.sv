module sc_model #(
  parameter int PROFILES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   desc_valid,
  input  logic [39:0]  desc_meter,
  input  logic [55:0]  desc_length,
  output logic [3:0]   dec_forward,
  input  logic [575:0] hdr_in,
  output logic [575:0] hdr_out,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         event_irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h001;
  localparam logic [11:0] ADDR_STATUS         = 12'h002;
  localparam logic [11:0] ADDR_EVENT          = 12'h003;
  localparam logic [11:0] ADDR_LOST_EVENTS    = 12'h004;
  localparam logic [11:0] ADDR_PROFILE_RANGE  = 12'h005;
  localparam logic [11:0] ADDR_ECC_CORRECTED  = 12'h006;
  localparam logic [11:0] ADDR_ECC_UNCORR     = 12'h007;
  localparam logic [11:0] ADDR_ECC_LAST_METER = 12'h008;
  localparam logic [11:0] ADDR_ECC_INJECT     = 12'h009;
  localparam logic [11:0] ADDR_METER_INDEX    = 12'h010;
  localparam logic [11:0] ADDR_METER_BYTES    = 12'h011;
  localparam logic [11:0] ADDR_METER_PACKETS  = 12'h012;
  localparam logic [11:0] ADDR_METER_STATE    = 12'h013;
  localparam logic [11:0] ADDR_METER_COMMAND  = 12'h014;

  localparam int OP_REFILL = 0;
  localparam int OP_CHARGE = 1;
  localparam int OP_READ   = 2;
  localparam int OP_WRITE  = 3;

  localparam int BRIDGE_IDLE     = 0;
  localparam int BRIDGE_WAIT_ACK = 1;
  localparam int BRIDGE_WAIT_LOW = 2;

  localparam int BYTE_FLOOR   = -(1 << 26);
  localparam int PACKET_FLOOR = -(1 << 22);

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [6:0]  entry;
    logic [5:0]  packets;
    logic [19:0] bytes;
    logic [7:0]  pass;
    logic        bypassed;
    logic [63:0] flips;
    logic [56:0] result;
    logic        corrected;
    logic        uncorrectable;
    logic        changed;
    logic [3:0]  flags;      // byte changed, byte suppressed, packet changed, packet suppressed
  } bank_op_t;

  // CORE STATE
  logic [1:0]   rst_sync;
  logic [1:0]   req_sync;
  logic         command_valid;
  logic [11:0]  command_addr;
  logic         command_write;
  logic [31:0]  command_wdata;
  logic         in_reset;
  int           cycle;
  logic         init_done;
  logic         enable;
  logic         irq_enable;
  logic [3:0]   monitor;
  logic         active;
  logic [9:0]   sweep;
  logic [7:0]   pass;

  logic [3:0]   s1_valid;
  logic [9:0]   s1_meter [4];
  logic [13:0]  s1_length [4];
  logic [3:0]   s2_valid;
  logic [3:0]   s2_suppressed;
  logic [9:0]   s2_meter [4];
  logic [13:0]  s2_length [4];
  logic [3:0]   s3_forward;
  logic [3:0]   s3_charge;
  logic [9:0]   s3_meter [4];
  logic [13:0]  s3_length [4];
  logic [3:0]   forward_q;
  logic [3:0]   update_valid;
  logic [9:0]   update_meter [4];
  logic [5:0]   update_packets [4];
  logic [19:0]  update_bytes [4];

  logic [1023:0] slice;

  logic [6:0]   queue_entry [8][8];
  logic [5:0]   queue_packets [8][8];
  logic [19:0]  queue_bytes [8][8];
  int           queue_count [8];
  logic [31:0]  drop_count [8];

  bank_op_t     stage [8][6];  // 1 R, 2 P1, 3 P2, 4 C, 5 W
  logic [56:0]  word [8][128];
  logic [63:0]  flips [8][128];

  logic [7:0]   buffer_valid;
  logic [31:0]  buffer_event [8];
  logic [2:0]   collect_pointer;
  logic [31:0]  event_slot [128];
  logic [6:0]   write_slot;
  logic [6:0]   read_slot;
  int           event_count;
  logic [31:0]  lost_events;

  logic [9:0]   meter_index;
  logic [26:0]  meter_bytes;
  logic [22:0]  meter_packets;
  logic [4:0]   meter_profile;
  logic         meter_byte_suppressed;
  logic         meter_packet_suppressed;
  logic [5:0]   inject_bit_a;
  logic [5:0]   inject_bit_b;
  logic         inject_both;
  logic [2:0]   inject_bank;
  logic         inject_armed;
  logic [31:0]  profile_range;
  logic [31:0]  ecc_corrected;
  logic [31:0]  ecc_uncorrectable;
  logic [31:0]  ecc_last_meter;
  int           drops_late [8];
  int           lost_late;
  int           range_late [2];
  int           corrected_late;
  int           uncorrectable_late;
  logic         last_meter_valid_late;
  logic [9:0]   last_meter_late;

  logic [23:0]  byte_rate [PROFILES];
  logic [23:0]  byte_burst [PROFILES];
  logic [23:0]  byte_resume [PROFILES];
  logic [19:0]  packet_rate [PROFILES];
  logic [19:0]  packet_burst [PROFILES];
  logic [19:0]  packet_resume [PROFILES];

  logic         ack_level;
  logic [31:0]  core_rdata;
  logic         access_pending;
  logic         access_busy;
  logic         access_write;
  logic [2:0]   access_bank;
  logic [6:0]   access_entry;
  logic         irq_core;

  // Observation points for the testbench
  int           decode_count;
  int           last_decode_cycle;
  int           last_access_issue_cycle;
  int           refill_count [1024];
  int           refill_cycle [1024];
  int           charge_count;
  int           total_drops;
  int           total_events;

  // BRIDGE STATE
  logic [1:0]   reg_rst_sync;
  logic [1:0]   ack_sync;
  logic [1:0]   irq_sync;
  int           bridge_state;
  logic         req_level;
  logic [11:0]  hold_addr;
  logic         hold_write;
  logic [31:0]  hold_wdata;
  logic         ack_q;
  logic [31:0]  rdata_q;
  logic         irq_q;

  logic [575:0] hdr_entry;
  logic [575:0] hdr_exit;

  bit           trace;
  initial trace = $test$plusargs("trace");

  assign dec_forward = forward_q;
  assign hdr_out     = hdr_exit;
  assign reg_ack     = ack_q;
  assign reg_rdata   = rdata_q;
  assign event_irq   = irq_q;
  assign scan_out    = '0;

  // HELPERS
  function automatic logic [2:0] bank_of(input logic [9:0] meter);
    return meter[2:0] ^ meter[5:3] ^ meter[8:6];
  endfunction

  function automatic logic [9:0] meter_of(input logic [2:0] bank, input logic [6:0] entry);
    return {entry, bank ^ entry[2:0] ^ entry[5:3]};
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) result[i] = value[7 - i];
    return result;
  endfunction

  function automatic logic [31:0] saturate_add(input logic [31:0] value, input int increment);
    longint sum;
    sum = longint'(value) + longint'(increment);
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic int weight(input logic [63:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [31:0] read_register(input logic [11:0] address);
    logic [31:0] value;
    int          profile;
    int          field;
    value = '0;
    case (address)
      ADDR_ID:             value = {24'h534301, 8'(PROFILES)};
      ADDR_CONTROL:        value = {26'b0, monitor, irq_enable, enable};
      ADDR_STATUS:         value = {16'b0, 8'(event_count), 6'b0, enable & init_done, init_done};
      ADDR_EVENT:          value = (event_count != 0) ? event_slot[read_slot] : '0;
      ADDR_LOST_EVENTS:    value = lost_events;
      ADDR_PROFILE_RANGE:  value = profile_range;
      ADDR_ECC_CORRECTED:  value = ecc_corrected;
      ADDR_ECC_UNCORR:     value = ecc_uncorrectable;
      ADDR_ECC_LAST_METER: value = ecc_last_meter;
      ADDR_ECC_INJECT:     value = {inject_armed, 4'b0, inject_bank, 7'b0, inject_both,
                                    2'b0, inject_bit_b, 2'b0, inject_bit_a};
      ADDR_METER_INDEX:    value = {22'b0, meter_index};
      ADDR_METER_BYTES:    value = {{5{meter_bytes[26]}}, meter_bytes};
      ADDR_METER_PACKETS:  value = {{9{meter_packets[22]}}, meter_packets};
      ADDR_METER_STATE:    value = {22'b0, meter_packet_suppressed, meter_byte_suppressed,
                                    3'b0, meter_profile};
      default: begin
        if (address[11:3] == 9'h004) begin
          value = drop_count[address[2:0]];
        end else if (address[11:8] == 4'h1) begin
          profile = int'(address[7:3]);
          field   = int'(address[2:0]);
          if (profile < PROFILES) begin
            case (field)
              0: value = {8'b0, byte_rate[profile]};
              1: value = {8'b0, byte_burst[profile]};
              2: value = {8'b0, byte_resume[profile]};
              3: value = {12'b0, packet_rate[profile]};
              4: value = {12'b0, packet_burst[profile]};
              5: value = {12'b0, packet_resume[profile]};
              default: value = '0;
            endcase
          end
        end
      end
    endcase
    return value;
  endfunction

  // Each operation is applied in its P1 cycle, where the profile table is read. The bypass makes the
  // bank act as if operations ran one at a time in issue order, so this gives the same words, and
  // the effects are held back until the end of W.
  task automatic evaluate(input int bank, inout bank_op_t op, output logic out_of_range);
    logic [56:0] current;
    logic [56:0] next;
    longint      bytes;
    longint      packets;
    logic        byte_suppressed;
    logic        packet_suppressed;
    int          profile;
    int          dither;

    out_of_range = 1'b0;
    current = word[bank][op.entry];
    op.corrected = 1'b0;
    op.uncorrectable = 1'b0;
    if (!op.bypassed) begin
      op.corrected = (weight(op.flips) == 1);
      op.uncorrectable = (weight(op.flips) == 2);
    end

    bytes = longint'($signed(current[26:0]));
    packets = longint'($signed(current[49:27]));
    byte_suppressed = current[55];
    packet_suppressed = current[56];
    next = current;
    op.changed = 1'b0;
    op.flags = '0;

    if (op.uncorrectable && op.kind != 2'(OP_WRITE)) begin
      next = '0;
    end else begin
      case (int'(op.kind))
        OP_CHARGE: begin
          bytes -= longint'(op.bytes);
          if (bytes < BYTE_FLOOR) bytes = BYTE_FLOOR;
          packets -= longint'(op.packets);
          if (packets < PACKET_FLOOR) packets = PACKET_FLOOR;
          next[26:0] = bytes[26:0];
          next[49:27] = packets[22:0];
          next[55] = byte_suppressed | (bytes < 0);
          next[56] = packet_suppressed | (packets < 0);
        end
        OP_REFILL: begin
          profile = int'(current[54:50]);
          if (profile >= PROFILES) begin
            profile = 0;
            out_of_range = 1'b1;
          end
          dither = (reverse8(op.pass) < byte_rate[profile][7:0]) ? 1 : 0;
          bytes += longint'(byte_rate[profile][23:8]) + dither;
          if (bytes > longint'(byte_burst[profile])) bytes = longint'(byte_burst[profile]);
          dither = (reverse8(op.pass) < packet_rate[profile][7:0]) ? 1 : 0;
          packets += longint'(packet_rate[profile][19:8]) + dither;
          if (packets > longint'(packet_burst[profile])) packets = longint'(packet_burst[profile]);
          next[26:0] = bytes[26:0];
          next[49:27] = packets[22:0];
          next[55] = byte_suppressed & !(bytes >= longint'(byte_resume[profile]));
          next[56] = packet_suppressed & !(packets >= longint'(packet_resume[profile]));
        end
        OP_READ: next = current;
        default: next = {meter_packet_suppressed, meter_byte_suppressed, meter_profile,
                         meter_packets, meter_bytes};
      endcase
      if (op.kind == 2'(OP_CHARGE) || op.kind == 2'(OP_REFILL)) begin
        op.flags = {next[55] != current[55], next[55], next[56] != current[56], next[56]};
        op.changed = op.flags[3] | op.flags[1];
      end
    end
    op.result = next;
    word[bank][op.entry] = next;
  endtask

  task automatic sram_write(input int bank, input logic [6:0] entry);
    logic [63:0] mask;
    mask = '0;
    if (inject_armed && inject_bank == 3'(bank)) begin
      mask = 64'd1 << inject_bit_a;
      if (inject_both) mask |= 64'd1 << inject_bit_b;
      inject_armed = 1'b0;
    end
    flips[bank][entry] = mask;
  endtask

  task automatic reset_core();
    cycle = 0;
    init_done = 1'b0;
    enable = 1'b0;
    irq_enable = 1'b0;
    monitor = '0;
    sweep = '0;
    pass = '0;
    s1_valid = '0;
    s2_valid = '0;
    s3_forward = '0;
    s3_charge = '0;
    forward_q = '0;
    update_valid = '0;
    slice = '0;
    for (int b = 0; b < 8; b++) begin
      queue_count[b] = 0;
      drop_count[b] = '0;
      for (int s = 1; s < 6; s++) stage[b][s] = '0;
      for (int e = 0; e < 128; e++) begin
        word[b][e] = '0;
        flips[b][e] = '0;
      end
    end
    buffer_valid = '0;
    collect_pointer = '0;
    write_slot = '0;
    read_slot = '0;
    event_count = 0;
    lost_events = '0;
    meter_index = '0;
    meter_bytes = '0;
    meter_packets = '0;
    meter_profile = '0;
    meter_byte_suppressed = 1'b0;
    meter_packet_suppressed = 1'b0;
    inject_bit_a = '0;
    inject_bit_b = '0;
    inject_both = 1'b0;
    inject_bank = '0;
    inject_armed = 1'b0;
    profile_range = '0;
    ecc_corrected = '0;
    ecc_uncorrectable = '0;
    ecc_last_meter = '0;
    for (int b = 0; b < 8; b++) drops_late[b] = 0;
    lost_late = 0;
    range_late[0] = 0;
    range_late[1] = 0;
    corrected_late = 0;
    uncorrectable_late = 0;
    last_meter_valid_late = 1'b0;
    last_meter_late = '0;
    ack_level = 1'b0;
    access_pending = 1'b0;
    access_busy = 1'b0;
    irq_core = 1'b0;
  endtask

  // CORE CYCLE
  task automatic step_core();
    logic        decode;
    logic [11:0] address;
    logic        write;
    logic [31:0] wdata;
    logic        pop;
    logic        set_ack;
    logic        clear_counter;
    logic        started_access;
    int          drops [8];
    int          lost;
    int          range_count;
    int          corrected_count;
    int          uncorrectable_count;
    logic        last_meter_valid;
    logic [9:0]  last_meter;
    logic        issue_head [8];
    bank_op_t    issued [8];
    logic        event_made [8];
    logic [31:0] event_word [8];
    logic        out_of_range;
    logic [3:0]  next_forward;
    logic [3:0]  next_charge;
    logic [3:0]  next_valid;
    logic [9:0]  next_meter [4];
    logic [5:0]  next_packets [4];
    logic [19:0] next_bytes [4];
    logic [3:0]  next_suppressed;
    int          count;
    int          added;
    int          youngest;
    int          room;
    int          first;
    int          second;
    int          taken;
    logic [7:0]  take;
    int          offset;
    int          index;
    logic        irq_next;
    logic [6:0]  entry;

    active = enable & init_done;
    irq_next = irq_enable & (event_count != 0);
    for (int b = 0; b < 8; b++) drops[b] = 0;
    lost = 0;
    range_count = 0;
    corrected_count = 0;
    uncorrectable_count = 0;
    last_meter_valid = 1'b0;
    last_meter = '0;
    set_ack = 1'b0;
    started_access = 1'b0;

    // REGISTER DECODE, READ SIDE
    decode = !ack_level && !access_busy && command_valid === 1'b1;
    address = command_addr;
    write = command_write;
    wdata = command_wdata;
    pop = 1'b0;
    if (decode) begin
      decode_count++;
      last_decode_cycle = cycle;
      if (!write) begin
        core_rdata = read_register(address);
        pop = (address == ADDR_EVENT) && (event_count != 0);
      end
      if (trace) $display("%t model decode %s %03h %08h cycle %0d", $time,
                          write ? "write" : "read", address, write ? wdata : core_rdata, cycle);
    end

    // DECISION LOOKUP
    for (int p = 0; p < 4; p++) begin
      next_suppressed[p] = slice[s1_meter[p]];
      next_forward[p] = s2_valid[p] & !(active & s2_suppressed[p] & !monitor[p]);
      next_charge[p] = s2_valid[p] & active & !s2_suppressed[p];
    end

    // COMBINE
    next_valid = '0;
    for (int p = 0; p < 4; p++) begin
      if (s3_charge[p]) begin
        first = p;
        for (int q = p - 1; q >= 0; q--) begin
          if (s3_charge[q] && s3_meter[q] == s3_meter[p]) first = q;
        end
        if (first == p) begin
          next_valid[p] = 1'b1;
          next_meter[p] = s3_meter[p];
          next_packets[p] = 6'd1;
          next_bytes[p] = 20'(s3_length[p]);
        end else begin
          next_packets[first] += 6'd1;
          next_bytes[first] += 20'(s3_length[p]);
        end
      end
    end

    // BANK ARBITRATION
    for (int b = 0; b < 8; b++) begin
      issued[b] = '0;
      issue_head[b] = 1'b0;
      if (active && sweep[2:0] == 3'(b)) begin
        issued[b].valid = 1'b1;
        issued[b].kind = 2'(OP_REFILL);
        issued[b].entry = sweep[9:3];
        refill_count[meter_of(3'(b), sweep[9:3])]++;
        refill_cycle[meter_of(3'(b), sweep[9:3])] = cycle;
      end else if (access_pending && access_bank == 3'(b) && init_done) begin
        issued[b].valid = 1'b1;
        issued[b].kind = access_write ? 2'(OP_WRITE) : 2'(OP_READ);
        issued[b].entry = access_entry;
        access_pending = 1'b0;
        last_access_issue_cycle = cycle;
      end else if (init_done && queue_count[b] != 0) begin
        issued[b].valid = 1'b1;
        issued[b].kind = 2'(OP_CHARGE);
        issued[b].entry = queue_entry[b][0];
        issued[b].packets = queue_packets[b][0];
        issued[b].bytes = queue_bytes[b][0];
        issue_head[b] = 1'b1;
        charge_count++;
      end
      if (issued[b].valid) begin
        issued[b].pass = pass;
        issued[b].flips = flips[b][issued[b].entry];
        for (int s = 1; s < 6; s++) begin
          if (stage[b][s].valid && stage[b][s].entry == issued[b].entry) issued[b].bypassed = 1'b1;
        end
      end
    end

    // BANK STAGE W
    for (int b = 0; b < 8; b++) begin
      event_made[b] = 1'b0;
      event_word[b] = '0;
      if (stage[b][5].valid) begin
        bank_op_t op;
        op = stage[b][5];
        slice[meter_of(3'(b), op.entry)] = op.result[55] | op.result[56];
        if (op.changed) begin
          event_made[b] = 1'b1;
          event_word[b] = {1'b1, meter_of(3'(b), op.entry), op.flags, cycle[16:0]};
          total_events++;
        end
        if (op.corrected) corrected_count++;
        if (op.uncorrectable) begin
          uncorrectable_count++;
          last_meter_valid = 1'b1;
          last_meter = meter_of(3'(b), op.entry);
        end
        if (op.kind == 2'(OP_READ)) begin
          meter_bytes = op.result[26:0];
          meter_packets = op.result[49:27];
          meter_profile = op.result[54:50];
          meter_byte_suppressed = op.result[55];
          meter_packet_suppressed = op.result[56];
        end
        if (op.kind == 2'(OP_READ) || op.kind == 2'(OP_WRITE)) begin
          access_busy = 1'b0;
          set_ack = 1'b1;
        end
        sram_write(b, op.entry);
        if (trace) $display("%t model bank %0d W kind %0d meter %03h result %015h flips %0d%s%s",
                            $time, b, op.kind, meter_of(3'(b), op.entry), op.result, weight(op.flips),
                            op.bypassed ? " bypassed" : "", op.changed ? " event" : "");
      end
    end

    // BANK STAGE P1
    for (int b = 0; b < 8; b++) begin
      if (stage[b][2].valid) begin
        evaluate(b, stage[b][2], out_of_range);
        if (out_of_range) range_count++;
      end
    end

    // BANK PIPELINE ADVANCE
    for (int b = 0; b < 8; b++) begin
      for (int s = 5; s > 1; s--) stage[b][s] = stage[b][s - 1];
      stage[b][1] = issued[b];
    end

    // INITIALIZATION SWEEP
    if (!init_done) begin
      for (int b = 0; b < 8; b++) begin
        word[b][cycle[6:0]] = '0;
        sram_write(b, cycle[6:0]);
      end
    end

    // BANK QUEUES
    for (int b = 0; b < 8; b++) begin
      count = queue_count[b];
      added = 0;
      for (int p = 0; p < 4; p++) begin
        if (update_valid[p] && bank_of(update_meter[p]) == 3'(b)) begin
          entry = update_meter[p][9:3];
          youngest = -1;
          for (int i = 0; i < count; i++) begin
            if (queue_entry[b][i] == entry) youngest = i;
          end
          if (youngest >= 0 && !(youngest == 0 && issue_head[b])
              && int'(queue_packets[b][youngest]) + int'(update_packets[p]) <= 63
              && int'(queue_bytes[b][youngest]) + int'(update_bytes[p]) <= 1048575) begin
            queue_packets[b][youngest] += update_packets[p];
            queue_bytes[b][youngest] += update_bytes[p];
          end else if (count + added < 8) begin
            queue_entry[b][count + added] = entry;
            queue_packets[b][count + added] = update_packets[p];
            queue_bytes[b][count + added] = update_bytes[p];
            added++;
          end else begin
            drops[b]++;
            total_drops++;
          end
        end
      end
      if (issue_head[b]) begin
        for (int i = 0; i < 7; i++) begin
          queue_entry[b][i] = queue_entry[b][i + 1];
          queue_packets[b][i] = queue_packets[b][i + 1];
          queue_bytes[b][i] = queue_bytes[b][i + 1];
        end
      end
      queue_count[b] = count + added - int'(issue_head[b]);
    end

    // EVENT COLLECTION
    room = 128 - event_count;
    take = '0;
    taken = 0;
    first = -1;
    second = -1;
    for (int i = 0; i < 8; i++) begin
      index = (int'(collect_pointer) + i) % 8;
      if (first < 0 && buffer_valid[index]) begin
        first = index;
        offset = i;
      end
    end
    if (first >= 0 && room >= 1) begin
      event_slot[write_slot] = buffer_event[first];
      take[first] = 1'b1;
      taken = 1;
      if (!write_slot[0] && room >= 2) begin
        for (int i = offset + 1; i < 8; i++) begin
          index = (int'(collect_pointer) + i) % 8;
          if (second < 0 && buffer_valid[index]) second = index;
        end
        if (second >= 0) begin
          event_slot[write_slot + 7'd1] = buffer_event[second];
          take[second] = 1'b1;
          taken = 2;
        end
      end
      collect_pointer = 3'((second >= 0 ? second : first) + 1);
      write_slot += 7'(taken);
    end
    for (int b = 0; b < 8; b++) begin
      if (event_made[b]) begin
        if (!buffer_valid[b] || take[b]) begin
          buffer_event[b] = event_word[b];
          buffer_valid[b] = 1'b1;
        end else begin
          lost++;
        end
      end else if (take[b]) begin
        buffer_valid[b] = 1'b0;
      end
    end
    if (trace && (taken != 0 || lost != 0 || event_made.or() != 0))
      $display("%t model events taken %0d lost %0d count %0d buffers %b", $time, taken, lost, event_count, buffer_valid);
    if (pop) read_slot += 7'd1;
    event_count = event_count + taken - int'(pop);

    // REGISTER DECODE, WRITE SIDE
    if (decode && write) begin
      case (address)
        ADDR_CONTROL: begin
          enable = wdata[0];
          irq_enable = wdata[1];
          monitor = wdata[5:2];
        end
        ADDR_ECC_INJECT: begin
          inject_bit_a = wdata[5:0];
          inject_bit_b = wdata[13:8];
          inject_both = wdata[16];
          inject_bank = wdata[26:24];
          inject_armed = wdata[31];
        end
        ADDR_METER_INDEX:   meter_index = wdata[9:0];
        ADDR_METER_BYTES:   meter_bytes = wdata[26:0];
        ADDR_METER_PACKETS: meter_packets = wdata[22:0];
        ADDR_METER_STATE: begin
          meter_profile = wdata[4:0];
          meter_byte_suppressed = wdata[8];
          meter_packet_suppressed = wdata[9];
        end
        ADDR_METER_COMMAND: begin
          if (wdata == 32'd1 || wdata == 32'd2) begin
            started_access = 1'b1;
            access_pending = 1'b1;
            access_busy = 1'b1;
            access_write = (wdata == 32'd2);
            access_bank = bank_of(meter_index);
            access_entry = meter_index[9:3];
          end
        end
        default: begin
          if (address[11:8] == 4'h1 && int'(address[7:3]) < PROFILES) begin
            case (int'(address[2:0]))
              0: byte_rate[address[7:3]] = wdata[23:0];
              1: byte_burst[address[7:3]] = wdata[23:0];
              2: byte_resume[address[7:3]] = wdata[23:0];
              3: packet_rate[address[7:3]] = wdata[19:0];
              4: packet_burst[address[7:3]] = wdata[19:0];
              5: packet_resume[address[7:3]] = wdata[19:0];
              default: ;
            endcase
          end
        end
      endcase
    end
    if (decode && !started_access) set_ack = 1'b1;

    // COUNTERS
    // Counts are added one cycle after the cycle that counts them. Profile
    // range errors are counted in P2, one cycle after the P1 lookup.
    for (int b = 0; b < 8; b++) begin
      clear_counter = decode && write && address == 12'h020 + 12'(b);
      drop_count[b] = saturate_add(clear_counter ? '0 : drop_count[b], drops_late[b]);
      drops_late[b] = drops[b];
    end
    clear_counter = decode && write && address == ADDR_LOST_EVENTS;
    lost_events = saturate_add(clear_counter ? '0 : lost_events, lost_late);
    lost_late = lost;
    clear_counter = decode && write && address == ADDR_PROFILE_RANGE;
    profile_range = saturate_add(clear_counter ? '0 : profile_range, range_late[1]);
    range_late[1] = range_late[0];
    range_late[0] = range_count;
    clear_counter = decode && write && address == ADDR_ECC_CORRECTED;
    ecc_corrected = saturate_add(clear_counter ? '0 : ecc_corrected, corrected_late);
    corrected_late = corrected_count;
    clear_counter = decode && write && address == ADDR_ECC_UNCORR;
    ecc_uncorrectable = saturate_add(clear_counter ? '0 : ecc_uncorrectable, uncorrectable_late);
    uncorrectable_late = uncorrectable_count;
    if (last_meter_valid_late) ecc_last_meter = {1'b1, 21'b0, last_meter_late};
    else if (decode && write && address == ADDR_ECC_LAST_METER) ecc_last_meter = '0;
    last_meter_valid_late = last_meter_valid;
    last_meter_late = last_meter;

    // ACKNOWLEDGE LEVEL
    if (set_ack) ack_level = 1'b1;
    else if (ack_level && !req_sync[1]) ack_level = 1'b0;

    // PIPELINE REGISTERS
    forward_q = s3_forward;
    update_valid = next_valid;
    for (int p = 0; p < 4; p++) begin
      update_meter[p] = next_meter[p];
      update_packets[p] = next_packets[p];
      update_bytes[p] = next_bytes[p];
    end
    s3_forward = next_forward;
    s3_charge = next_charge;
    s3_meter = s2_meter;
    s3_length = s2_length;
    s2_valid = s1_valid;
    s2_suppressed = next_suppressed;
    s2_meter = s1_meter;
    s2_length = s1_length;
    s1_valid = desc_valid;
    for (int p = 0; p < 4; p++) begin
      s1_meter[p] = desc_meter[10 * p +: 10];
      s1_length[p] = desc_length[14 * p +: 14];
    end

    // SWEEP, INTERRUPT AND CYCLE COUNT
    irq_core = irq_next;
    if (active) begin
      if (sweep == 10'd1023) pass += 8'd1;
      sweep += 10'd1;
    end
    if (!init_done && cycle == 127) init_done = 1'b1;
    cycle++;
  endtask

  always @(posedge clk) begin : core
    in_reset = rst_sync[1] !== 1'b1;
    if (in_reset) reset_core();
    else step_core();

    // Command registers load through a core reset too, which lets a held request be served after it.
    if (req_sync[1] === 1'b1) begin
      command_addr = hold_addr;
      command_write = hold_write;
      command_wdata = hold_wdata;
    end
    command_valid = req_sync[1];

    rst_sync = {rst_sync[0], rst_n};
    req_sync = {req_sync[0], req_level};
  end

  // PASS-THROUGH
  always @(posedge clk) begin
    hdr_entry <= hdr_in;
    hdr_exit  <= hdr_entry;
  end

  // REGISTER PORT CLOCK DOMAIN
  always @(posedge reg_clk) begin : bridge
    logic port_reset;
    logic acknowledged;
    logic interrupt;
    port_reset = reg_rst_sync[1] !== 1'b1;
    acknowledged = ack_sync[1] === 1'b1;
    interrupt = irq_sync[1];
    reg_rst_sync = {reg_rst_sync[0], reg_rst_n};
    ack_sync = {ack_sync[0], ack_level};
    irq_sync = {irq_sync[0], irq_core};
    if (port_reset) begin
      bridge_state = BRIDGE_WAIT_LOW;
      req_level = 1'b0;
      ack_q = 1'b0;
      rdata_q = '0;
      irq_q = 1'b0;
    end else begin
      ack_q = 1'b0;
      rdata_q = '0;
      irq_q = interrupt;
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (reg_req === 1'b1) begin
            hold_addr = reg_addr;
            hold_write = reg_write;
            hold_wdata = reg_wdata;
            req_level = 1'b1;
            bridge_state = BRIDGE_WAIT_ACK;
          end
        end
        BRIDGE_WAIT_ACK: begin
          if (acknowledged) begin
            ack_q = 1'b1;
            rdata_q = hold_write ? '0 : core_rdata;
            req_level = 1'b0;
            bridge_state = BRIDGE_WAIT_LOW;
          end
        end
        default: begin
          if (!acknowledged) bridge_state = BRIDGE_IDLE;
        end
      endcase
    end
  end

  // Start from the reset state, so that a random start of the simulator's variables can't
  // send the model through garbage before the first reset has acted.
  initial begin
    reset_core();
    bridge_state = BRIDGE_WAIT_LOW;
    decode_count = 0;
    last_decode_cycle = -1;
    last_access_issue_cycle = -1;
    charge_count = 0;
    total_drops = 0;
    total_events = 0;
    for (int m = 0; m < 1024; m++) begin
      refill_count[m] = 0;
      refill_cycle[m] = -100000;
    end
  end

endmodule

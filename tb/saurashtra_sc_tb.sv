module saurashtra_sc_tb;

  localparam int PROFILES = 8;

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h001;
  localparam logic [11:0] STATUS         = 12'h002;
  localparam logic [11:0] EVENT          = 12'h003;
  localparam logic [11:0] LOST_EVENTS    = 12'h004;
  localparam logic [11:0] PROFILE_RANGE  = 12'h005;
  localparam logic [11:0] ECC_CORRECTED  = 12'h006;
  localparam logic [11:0] ECC_UNCORR     = 12'h007;
  localparam logic [11:0] ECC_LAST_METER = 12'h008;
  localparam logic [11:0] ECC_INJECT     = 12'h009;
  localparam logic [11:0] METER_INDEX    = 12'h010;
  localparam logic [11:0] METER_BYTES    = 12'h011;
  localparam logic [11:0] METER_PACKETS  = 12'h012;
  localparam logic [11:0] METER_STATE    = 12'h013;
  localparam logic [11:0] METER_COMMAND  = 12'h014;
  localparam logic [11:0] DROP_COUNT     = 12'h020;
  localparam logic [11:0] PROFILE_BASE   = 12'h100;


  // PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [3:0]    desc_valid = '0;
  logic [39:0]   desc_meter = '0;
  logic [55:0]   desc_length = '0;
  logic [575:0]  hdr_in = '0;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;

  wire  [3:0]    dec_forward;
  wire  [575:0]  hdr_out;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire           event_irq;
  wire  [15:0]   scan_out;

  wire  [3:0]    model_forward;
  wire  [575:0]  model_hdr_out;
  wire           model_ack;
  wire  [31:0]   model_rdata;
  wire           model_irq;
  wire  [15:0]   model_scan_out;

  saurashtra_sc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_meter  (desc_meter),
    .desc_length (desc_length),
    .dec_forward (dec_forward),
    .hdr_in      (hdr_in),
    .hdr_out     (hdr_out),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .event_irq   (event_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sc_model #(.PROFILES(PROFILES)) model (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_meter  (desc_meter),
    .desc_length (desc_length),
    .dec_forward (model_forward),
    .hdr_in      (hdr_in),
    .hdr_out     (model_hdr_out),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (model_ack),
    .reg_rdata   (model_rdata),
    .event_irq   (model_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (model_scan_out)
  );

  // CLOCKS
  // Edge times are computed from the start, in picoseconds, so rounding never accumulates and the
  // testbench can tell ahead of time where each edge falls. reg_clk starts at a given phase and may
  // drift, and each of its edges is kept at least EDGE_GAP_PS from every clk edge, so the two clocks
  // never meet and each synchronizer samples on a defined side of every edge.
  localparam longint EDGE_GAP_PS = 5;

  real    period_ns = 1.0;
  real    reg_period_ns = 4.0;
  real    start_phase_ns = 2.3;
  real    drift_ppm = 0.0;
  longint clk_edges = 0;        // clk edges so far, rising edges odd
  longint reg_edges = 0;        // reg_clk edges so far, rising edges odd
  int     clock_count = 0;

  longint period_ps = 1000;     // clk period, a whole number of picoseconds

  function automatic longint clk_edge_ps(input longint n);
    return (n * period_ps + 1) / 2;
  endfunction

  function automatic longint reg_edge_ps(input longint n);
    longint edge_ps;
    longint near;
    edge_ps = longint'($floor(start_phase_ns * 1000.0 + real'(n - 1) * reg_period_ns * 500.0 + 0.5));
    near = longint'($floor(real'(edge_ps) / (period_ns * 500.0) + 0.5));
    for (longint k = near - 1; k <= near + 1; k++) begin
      if (k >= 1 && edge_ps > clk_edge_ps(k) - EDGE_GAP_PS && edge_ps < clk_edge_ps(k) + EDGE_GAP_PS)
        edge_ps = clk_edge_ps(k) + EDGE_GAP_PS;
    end
    return edge_ps;
  endfunction

  // rising clk edges up to time_ps; rising edge j stands at j * period_ps + (period_ps + 1) / 2
  function automatic longint clk_rises_until(input longint time_ps);
    if (time_ps < (period_ps + 1) / 2) return 0;
    return (time_ps - (period_ps + 1) / 2) / period_ps + 1;
  endfunction

  // rising clk edges in the interval (after_ps, until_ps]
  function automatic int clk_rises_between(input longint after_ps, input longint until_ps);
    return int'(clk_rises_until(until_ps) - clk_rises_until(after_ps));
  endfunction

  // time of the latest edge of either clock, which is the present time wherever a test waits on an edge
  longint last_edge_ps = 0;

  function automatic longint now_ps();
    return last_edge_ps;
  endfunction

  // RESET LENGTHS
  // Each reset is held for the longer of its two minimum lengths in the specification.
  int core_reset_cycles = 32;   // clk cycles, at least 32 and 8 reg_clk cycles
  int port_reset_cycles = 64;   // reg_clk cycles, at least 64 and 160 clk cycles

  bit clocks_set = 1'b0;

  function automatic void set_clocks();
    if (clocks_set) return;
    clocks_set = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("phase_ns=%f", start_phase_ns)) start_phase_ns = 2.3;
    if (!$value$plusargs("drift_ppm=%f", drift_ppm)) drift_ppm = 0.0;
    reg_period_ns = 4.0 * (1.0 + drift_ppm * 1.0e-6);
    period_ps = longint'(period_ns * 1000.0);
    period_ns = real'(period_ps) / 1000.0;
    if (period_ns < 0.5 || period_ns > 2.0 || start_phase_ns < 0.0 || start_phase_ns >= reg_period_ns)
      $fatal(1, "clock settings out of range: period %0.3f ns, phase %0.3f ns", period_ns, start_phase_ns);
    while (real'(core_reset_cycles) * period_ns < 8.0 * reg_period_ns - 1.0e-6) core_reset_cycles++;
    while (real'(port_reset_cycles) * reg_period_ns < 160.0 * period_ns - 1.0e-6) port_reset_cycles++;
    $display("clk %0.4f ns, reg_clk %0.6f ns from %0.3f ns (%0.1f ppm), resets %0d clk and %0d reg_clk cycles",
             period_ns, reg_period_ns, start_phase_ns, drift_ppm, core_reset_cycles, port_reset_cycles);
  endfunction

  // The two sources stand first among the bench's processes, as the clocks of the release 1.5 bench
  // did, and the checks added since stand last, so every process keeps its random stream.
  initial begin : clk_source
    longint last_ps;
    set_clocks();
    last_ps = 0;
    forever begin
      longint next_ps;
      next_ps = clk_edge_ps(clk_edges + 1);
      #((next_ps - last_ps) * 1ps);
      last_ps = next_ps;
      last_edge_ps = next_ps;
      clk_edges++;
      clk = ~clk;
    end
  end

  initial begin : reg_clk_source
    longint last_ps;
    set_clocks();
    last_ps = 0;
    forever begin
      longint next_ps;
      next_ps = reg_edge_ps(reg_edges + 1);
      #((next_ps - last_ps) * 1ps);
      last_ps = next_ps;
      last_edge_ps = next_ps;
      reg_edges++;
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) clock_count++;

  // CHECKING
  bit    core_checking = 1'b0;
  bit    port_checking = 1'b0;
  int    mismatches = 0;
  int    failures = 0;
  string test_name;
  bit    distances_reported = 1'b0;

  task automatic finish_bench();
    if (!distances_reported) begin
      report_distances();
      report_transfers();
    end
    $display("%s: %0d mismatches, %0d failed checks at %0.1f ns", test_name, mismatches, failures,
             $realtime);
    if (mismatches == 0 && failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic mismatch(input string signal, input logic [575:0] expected, input logic [575:0] seen);
    mismatches++;
    $error("%0.3f ns: %s expected %0h seen %0h", $realtime, signal, expected, seen);
    if (mismatches >= 20) finish_bench();
  endtask

  // failures found while the bench finishes, without the limit that ends it
  task automatic fail_at_end(input string message);
    failures++;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    failures++;
    $error("%0.3f ns: %s", $realtime, message);
    if (failures >= 20) finish_bench();
  endtask

  initial begin
    repeat (3) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (3) @(posedge reg_clk);
    port_checking = 1'b1;
  end

  always @(negedge clk) begin
    if (core_checking) begin
      if (dec_forward !== model_forward) mismatch("dec_forward", model_forward, dec_forward);
      if (hdr_out !== model_hdr_out) mismatch("hdr_out", model_hdr_out, hdr_out);
      if (scan_out !== 16'h0) mismatch("scan_out", 16'h0, scan_out);
    end
  end

  // The cycle-exact comparison of the register port can be turned off (+port_exact=0), which leaves
  // the transaction check below as the only check of reg_ack and reg_rdata.
  bit port_exact = 1'b1;

  always @(negedge reg_clk) begin
    if (port_checking) begin
      if (port_exact) begin
        if (reg_ack !== model_ack) mismatch("reg_ack", model_ack, reg_ack);
        if (reg_rdata !== model_rdata) mismatch("reg_rdata", model_rdata, reg_rdata);
      end
      if (event_irq !== model_irq) mismatch("event_irq", model_irq, event_irq);
    end
  end

  // REGISTER PORT TRANSACTIONS
  // Each transfer is followed from the rising reg_clk edge at which reg_req is first seen high to its
  // reg_ack. Its read data must equal the model's for the same transfer, in order, and reg_ack must rise
  // at the edge that the window of the specification's register access section allows: with T the clk
  // period, R the reg_clk period and d the core cycles from the synchronized request to the acknowledge
  // level (3 for a register, 9 or 10 for a meter access), reg_ack is set at edge n after the take with
  // 3 + floor(d T / R) <= n <= 2 + ceil((d + 1) T / R), and a request held at the end of a transfer is
  // taken 3 + floor(2 T / R) + 1 to 3 + ceil(3 T / R) edges after its reg_ack. Transfers that a reset
  // or the initialization sweep touches are checked for data and completion only.
  int          port_edge = 0;
  bit          port_open = 1'b0;
  bit          port_windowed = 1'b0;
  int          port_seen_edge = 0;
  int          port_last_ack = -1000;
  bit          port_open_write;
  logic [11:0] port_open_address;
  logic [31:0] port_open_data;
  bit          port_open_meter;
  logic [31:0] dut_results [$];
  logic [31:0] model_results [$];
  int          port_transfers = 0;
  int          port_in_window = 0;
  int          port_aborted = 0;

  function automatic int floor_ratio(input real cycles);
    return int'($floor(cycles * period_ns / reg_period_ns));
  endfunction

  function automatic int ceil_ratio(input real cycles);
    return int'($ceil(cycles * period_ns / reg_period_ns));
  endfunction

  // The model updates its port state at the rising edge with blocking assignments, so its outputs
  // are taken at the falling edge before, where they equal what the DUT's flops hold.
  bit          model_ack_held = 1'b0;
  logic [31:0] model_rdata_held = '0;
  bit          port_reset_held = 1'b1;

  task automatic report_transfers();
    $display("port transfers: %0d acknowledged, %0d held to the window, %0d cut by a port reset", port_transfers,
             port_in_window, port_aborted);
    if (port_open) fail_at_end($sformatf("transfer of %03h still open at the end", port_open_address));
    if (dut_results.size() != model_results.size())
      fail_at_end($sformatf("%0d transfers acknowledged, the model acknowledged %0d", dut_results.size(),
                     model_results.size()));
  endtask

  // HELPERS
  function automatic logic [2:0] bank_of(input int meter);
    logic [9:0] m;
    m = 10'(meter);
    return m[2:0] ^ m[5:3] ^ m[8:6];
  endfunction

  function automatic int meter_of(input int bank, input int entry);
    logic [6:0] e;
    e = 7'(entry);
    return int'({e, 3'(bank) ^ e[2:0] ^ e[5:3]});
  endfunction

  // meter refilled when the sweep counter holds index
  function automatic int meter_at_sweep(input int index);
    return meter_of(index % 8, (index / 8) % 128);
  endfunction

  function automatic int sweep_index(input int meter);
    return int'(bank_of(meter)) + 8 * (meter / 8);
  endfunction

  function automatic int random_length();
    case ($urandom_range(0, 15))
      0: return $urandom_range(0, 16383);
      1: return 16383;
      2: return 64;
      default: return $urandom_range(64, 1518);
    endcase
  endfunction

  // TRAFFIC
  typedef enum int {
    TRAFFIC_MANUAL, TRAFFIC_IDLE, TRAFFIC_BALANCED, TRAFFIC_RANDOM, TRAFFIC_STORM,
    TRAFFIC_AGGREGATE, TRAFFIC_OVERLOAD, TRAFFIC_BURSTS, TRAFFIC_DISTINCT
  } traffic_t;

  traffic_t traffic = TRAFFIC_IDLE;
  int       density = 16;          // valid slots per 16
  int       pool [$];
  int       storm_class = 0;
  int       storm_order [8];
  int       storm_block = 0;
  int       aggregate_a = 0;
  int       aggregate_b = 0;
  int       aggregate_pattern = 0;
  int       aggregate_length = 0;  // 0 for random lengths
  int       overload_bank = 0;
  int       burst_left = 0;
  int       gap_left = 0;
  bit       counting = 1'b0;
  longint   descriptors_sent = 0;
  longint   counted_cycles = 0;
  bit       phase = 1'b0;

  task automatic drive_traffic();
    int entries [4];
    for (int p = 0; p < 4; p++) begin
      desc_meter[10 * p +: 10] = 10'($urandom);
      desc_length[14 * p +: 14] = 14'(random_length());
    end
    desc_valid = '0;
    phase = !phase;
    case (traffic)
      TRAFFIC_BALANCED: begin
        for (int p = 0; p < 4; p++) begin
          desc_valid[p] = 1'b1;
          desc_meter[10 * p +: 10] = 10'(meter_of(4 * int'(phase) + p, $urandom_range(0, 127)));
          if (p > 0 && $urandom_range(0, 15) == 0) desc_meter[10 * p +: 10] = desc_meter[10 * (p - 1) +: 10];
        end
      end
      TRAFFIC_RANDOM: begin
        for (int p = 0; p < 4; p++) begin
          desc_valid[p] = ($urandom_range(0, 15) < density);
          desc_meter[10 * p +: 10] = 10'(pool[$urandom_range(0, pool.size() - 1)]);
        end
      end
      TRAFFIC_STORM: begin
        if (!phase) begin
          storm_block = $urandom_range(0, 31);
          for (int i = 7; i > 0; i--) begin
            int j;
            int swap;
            j = $urandom_range(0, i);
            swap = storm_order[i];
            storm_order[i] = storm_order[j];
            storm_order[j] = swap;
          end
        end
        for (int p = 0; p < 4; p++) begin
          desc_valid[p] = 1'b1;
          desc_meter[10 * p +: 10] = 10'(4 * (8 * storm_block + storm_order[4 * int'(phase) + p]) + storm_class);
        end
      end
      TRAFFIC_AGGREGATE: begin
        desc_valid = 4'hF;
        for (int p = 0; p < 4; p++) begin
          case (aggregate_pattern)
            0: desc_meter[10 * p +: 10] = 10'(aggregate_a);
            1: desc_meter[10 * p +: 10] = 10'((phase && p == 3) ? aggregate_b : aggregate_a);
            2: desc_meter[10 * p +: 10] = 10'($urandom_range(0, 1) ? aggregate_b : aggregate_a);
            3: desc_meter[10 * p +: 10] = 10'(phase ? aggregate_b : aggregate_a);
            default: desc_meter[10 * p +: 10] = 10'(p < 2 ? aggregate_a : aggregate_b);
          endcase
          if (aggregate_length != 0) desc_length[14 * p +: 14] = 14'(aggregate_length);
        end
      end
      TRAFFIC_OVERLOAD: begin
        entries[0] = $urandom_range(0, 127);
        for (int p = 0; p < 4; p++) begin
          desc_valid[p] = 1'b1;
          desc_meter[10 * p +: 10] = 10'(meter_of(overload_bank, (entries[0] + 29 * p) % 128));
        end
      end
      // bursts from the pool with gaps, so a queue fills from every depth and drains again
      TRAFFIC_BURSTS: begin
        if (burst_left == 0 && gap_left == 0) begin
          burst_left = $urandom_range(1, 24);
          gap_left = $urandom_range(0, 12);
        end
        if (burst_left != 0) begin
          burst_left--;
          for (int p = 0; p < 4; p++) begin
            desc_valid[p] = ($urandom_range(0, 7) != 0);
            desc_meter[10 * p +: 10] = 10'(pool[$urandom_range(0, pool.size() - 1)]);
          end
        end else begin
          gap_left--;
        end
      end
      TRAFFIC_DISTINCT: begin
        pool.shuffle();
        desc_valid = 4'hF;
        for (int p = 0; p < 4; p++) desc_meter[10 * p +: 10] = 10'(pool[p]);
      end
      default: ;
    endcase
  endtask

  always @(negedge clk) begin
    for (int i = 0; i < 18; i++) hdr_in[32 * i +: 32] = $urandom;
    if (traffic != TRAFFIC_MANUAL) drive_traffic();
    if (counting) begin
      counted_cycles++;
      descriptors_sent += $countones(desc_valid);
    end
  end

  // Descriptors change only while clk is low, so a rising edge takes each one. A caller woken by
  // reg_clk may stand in the high phase, and waits for the falling edge first.
  task automatic align_to_clk();
    if (clk === 1'b1) @(negedge clk);
  endtask

  // one descriptor in the current cycle, then an idle cycle
  task automatic send(input int pipe, input int meter, input int length);
    align_to_clk();
    desc_valid = '0;
    desc_valid[pipe] = 1'b1;
    desc_meter[10 * pipe +: 10] = 10'(meter);
    desc_length[14 * pipe +: 14] = 14'(length);
    @(negedge clk);
    desc_valid = '0;
  endtask

  // REGISTER PORT HOST
  // One process drives the port, and the tests post their requests to it.
  typedef enum int {HOST_TRANSFER, HOST_METER_WRITE, HOST_METER_READ} host_op_t;

  host_op_t    host_op;
  bit          host_write;
  logic [11:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_result;
  bit          host_aborted;
  int          host_meter;
  int          host_bytes;
  int          host_packets;
  logic [31:0] host_state;
  event        host_start;
  event        host_done;
  realtime     port_mark = -1.0;
  int          transfer_timeout = 2000;

  task automatic scramble_port();
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    reg_write = 1'($urandom);
  endtask

  // A transfer starts at once when called at the falling reg_clk edge where the last one ended.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit aborted);
    int waited;
    if ($realtime != port_mark) @(negedge reg_clk);
    aborted = 1'b0;
    rdata = '0;
    if (reg_rst_n !== 1'b1) begin
      aborted = 1'b1;
      port_mark = $realtime;
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        scramble_port();
        aborted = 1'b1;
        port_mark = $realtime;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > transfer_timeout) begin
        fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
        finish_bench();
      end
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    scramble_port();
    port_mark = $realtime;
  endtask

  initial begin
    logic [31:0] unused;
    forever begin
      @(host_start);
      case (host_op)
        HOST_METER_WRITE: begin
          transfer(1'b1, METER_INDEX, host_meter, unused, host_aborted);
          transfer(1'b1, METER_BYTES, host_bytes, unused, host_aborted);
          transfer(1'b1, METER_PACKETS, host_packets, unused, host_aborted);
          transfer(1'b1, METER_STATE, host_state, unused, host_aborted);
          transfer(1'b1, METER_COMMAND, 2, unused, host_aborted);
        end
        HOST_METER_READ: begin
          transfer(1'b1, METER_INDEX, host_meter, unused, host_aborted);
          transfer(1'b1, METER_COMMAND, 1, unused, host_aborted);
          transfer(1'b0, METER_BYTES, 0, host_result, host_aborted);
          host_bytes = int'(host_result);
          transfer(1'b0, METER_PACKETS, 0, host_result, host_aborted);
          host_packets = int'(host_result);
          transfer(1'b0, METER_STATE, 0, host_state, host_aborted);
        end
        default: transfer(host_write, host_address, host_data, host_result, host_aborted);
      endcase
      -> host_done;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit aborted);
    host_op = HOST_TRANSFER;
    host_write = write;
    host_address = address;
    host_data = data;
    -> host_start;
    @(host_done);
    rdata = host_result;
    aborted = host_aborted;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          aborted;
    reg_access(1'b1, address, data, rdata, aborted);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit aborted;
    reg_access(1'b0, address, '0, data, aborted);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic write_meter(input int meter, input int bytes, input int packets, input int profile,
                             input bit byte_suppressed, input bit packet_suppressed);
    host_op = HOST_METER_WRITE;
    host_meter = meter;
    host_bytes = bytes;
    host_packets = packets;
    host_state = {22'b0, packet_suppressed, byte_suppressed, 3'b0, 5'(profile)};
    -> host_start;
    @(host_done);
  endtask

  task automatic read_meter(input int meter, output int bytes, output int packets, output logic [31:0] state);
    host_op = HOST_METER_READ;
    host_meter = meter;
    -> host_start;
    @(host_done);
    bytes = host_bytes;
    packets = host_packets;
    state = host_state;
  endtask

  task automatic check_meter(input int meter);
    int          bytes;
    int          packets;
    logic [31:0] state;
    read_meter(meter, bytes, packets, state);
  endtask

  // PROFILES
  int profile_field [PROFILES][6];

  task automatic write_profile(input int profile, input int byte_rate, input int byte_burst,
                               input int byte_resume, input int packet_rate, input int packet_burst,
                               input int packet_resume);
    int values [6];
    values = '{byte_rate, byte_burst, byte_resume, packet_rate, packet_burst, packet_resume};
    for (int f = 0; f < 6; f++) begin
      profile_field[profile][f] = values[f];
      write_register(PROFILE_BASE + 12'(8 * profile + f), values[f]);
    end
  endtask

  // Burst and resume stay below 2^23 (bytes) and 2^19 (packets) in every profile here.
  task automatic write_random_profile(input int profile);
    int byte_burst;
    int packet_burst;
    byte_burst = $urandom_range(0, 200000);
    packet_burst = $urandom_range(0, 200);
    write_profile(profile, $urandom_range(0, 24'hFFFFFF), byte_burst, $urandom_range(0, byte_burst),
                  $urandom_range(0, 20'h3FFF), packet_burst, $urandom_range(0, packet_burst));
  endtask

  // CORE TIME
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // count clk cycles, and longer if they hold fewer than a quarter as many reg_clk cycles
  task automatic wait_with_port(input int count);
    longint start;
    start = (reg_edges + 1) / 2;
    repeat (count) @(negedge clk);
    while ((reg_edges + 1) / 2 - start < count / 4) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (model.cycle < target) @(negedge clk);
  endtask

  task automatic wait_init();
    @(negedge clk);
    while (!(model.init_done === 1'b1 && model.in_reset === 1'b0)) @(negedge clk);
  endtask

  // no charge or register access left in flight, and no event that can still be queued (refills go on)
  task automatic wait_quiet();
    bit busy;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (model.queue_count[b] != 0) busy = 1'b1;
        for (int s = 1; s < 6; s++) if (model.stage[b][s].valid && model.stage[b][s].kind != 0) busy = 1'b1;
      end
      if ((model.buffer_valid != 0 && model.event_count < 128) || model.s1_valid != 0 || model.s2_valid != 0 || model.s3_charge != 0
          || model.update_valid != 0) busy = 1'b1;
    end while (busy);
  endtask

  // bridge idle and core acknowledge low, at a falling reg_clk edge
  task automatic wait_port_idle();
    do @(negedge reg_clk);
    while (!(model.bridge_state == 0 && model.ack_level === 1'b0 && model.access_busy === 1'b0));
    port_mark = $realtime;
  endtask

  // DECODE PREDICTION
  // A request raised at a falling reg_clk edge on an idle port is taken at the next rising edge, and
  // decodes a fixed number of core cycles after the first rising clk edge past the take. The fixed part
  // is measured once, and the clk edges up to the take are counted again for every timed access, so
  // the prediction holds at any ratio and phase of the clocks.
  int decode_base = -1;

  function automatic bit at_falling_reg_edge();
    return reg_edges % 2 == 0 && now_ps() == reg_edge_ps(reg_edges);
  endfunction

  // core cycles from now to the decode of a request raised ahead falling reg_clk edges from now
  function automatic int decode_delay_at(input int ahead);
    longint take;
    if (!at_falling_reg_edge()) $fatal(1, "decode prediction away from a falling reg_clk edge: edge %0d at %0d ps, now %0d ps", reg_edges, reg_edge_ps(reg_edges), now_ps());
    take = reg_edge_ps(reg_edges + 2 * ahead + 1);
    return clk_rises_between(now_ps(), take) + decode_base;
  endfunction

  function automatic int decode_delay();
    return decode_delay_at(0);
  endfunction

  task automatic calibrate_decode();
    int start;
    int count;
    int edges;
    logic [31:0] data;
    wait_port_idle();
    start = model.cycle;
    count = model.decode_count;
    edges = clk_rises_between(now_ps(), reg_edge_ps(reg_edges + 1));
    read_register(ID, data);
    if (model.decode_count != count + 1) fail("calibration transfer decoded more than once");
    decode_base = model.last_decode_cycle - start - edges;
    $display("decode %0d cycles after the first clk edge past the take", decode_base);
  endtask

  // DISTANCES
  // A timed test names the distances it aims at, counts where each access landed, and fails if a
  // distance it aimed at was never hit. Distances run from -64 to 64 cycles.
  string distance_labels [$];
  int    distance_hits [16][129];
  bit    distance_aimed [16][129];

  function automatic int distance_list(input string label);
    foreach (distance_labels[i]) if (distance_labels[i] == label) return i;
    distance_labels.push_back(label);
    return distance_labels.size() - 1;
  endfunction

  function automatic void aim_distance(input string label, input int distance);
    distance_aimed[distance_list(label)][distance + 64] = 1'b1;
  endfunction

  function automatic void hit_distance(input string label, input int distance);
    if (distance >= -64 && distance <= 64) distance_hits[distance_list(label)][distance + 64]++;
  endfunction

  task automatic report_distances();
    string line;
    distances_reported = 1'b1;
    foreach (distance_labels[i]) begin
      line = "";
      for (int d = 0; d < 129; d++) begin
        if (distance_aimed[i][d] || distance_hits[i][d] != 0)
          line = {line, $sformatf(" %0d:%0d%s", d - 64, distance_hits[i][d], distance_aimed[i][d] ? "" : "(not aimed)")};
      end
      $display("distances %s (distance:hits)%s", distance_labels[i], line);
    end
    foreach (distance_labels[i]) begin
      for (int d = 0; d < 129; d++) begin
        if (distance_aimed[i][d] && distance_hits[i][d] == 0)
          fail_at_end($sformatf("%s: distance %0d never hit", distance_labels[i], d - 64));
      end
    end
  endtask

  // RESETS
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_port_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    traffic = TRAFFIC_IDLE;
    for (int i = 0; i < 8; i++) storm_order[i] = i;
    // Released at the first falling clk edge after 300 ns. The wait ends a picosecond early, so
    // that an edge at 300 ns is always taken, whichever of the two wakes first.
    #299.999;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_mark = -1.0;
  endtask

  task automatic expect_no_drops();
    logic [31:0] data;
    for (int b = 0; b < 8; b++) begin
      read_register(DROP_COUNT + 12'(b), data);
      if (data != 0) fail($sformatf("bank %0d dropped %0d updates", b, data));
    end
  endtask

  task automatic drain_events(output int count);
    logic [31:0] data;
    count = 0;
    do begin
      read_register(EVENT, data);
      if (data != 0) count++;
    end while (data != 0 && count < 300);
  endtask

  // Fresh meters still hold the reset word, so one charge suppresses both buckets and makes one event.
  int fresh_next [8];
  int fresh_entry [8][128];

  task automatic shuffle_fresh();
    for (int b = 0; b < 8; b++) begin
      fresh_next[b] = 0;
      for (int e = 0; e < 128; e++) fresh_entry[b][e] = e;
      for (int e = 127; e > 0; e--) begin
        int j;
        int swap;
        j = $urandom_range(0, e);
        swap = fresh_entry[b][e];
        fresh_entry[b][e] = fresh_entry[b][j];
        fresh_entry[b][j] = swap;
      end
    end
  endtask

  function automatic int fresh_in_bank(input int bank);
    int entry;
    entry = fresh_entry[bank][fresh_next[bank] % 128];
    fresh_next[bank]++;
    return meter_of(bank, entry);
  endfunction

  function automatic int fresh_meter();
    return fresh_in_bank($urandom_range(0, 7));
  endfunction

  task automatic wait_refill(input int meter);
    int count;
    count = model.refill_count[meter];
    while (model.refill_count[meter] == count) @(negedge clk);
  endtask

  // TESTS
  // cycles from a lone descriptor to its forward bit, the same on every pipe or -1
  task automatic measure_latency(output int latency);
    int start;
    int seen;
    traffic = TRAFFIC_MANUAL;
    desc_valid = '0;
    for (int p = 0; p < 4; p++) begin
      wait_cycles(8);
      start = clock_count;
      send(p, $urandom_range(0, 1023), 64);
      seen = -1;
      for (int i = 0; i < 12 && seen < 0; i++) begin
        if (dec_forward[p] === 1'b1) seen = clock_count - start;
        else @(negedge clk);
      end
      if (p == 0) latency = seen;
      else if (seen != latency) latency = -1;
    end
    traffic = TRAFFIC_IDLE;
  endtask

  task automatic test_workload();
    int          latency;
    bit          window_done;
    logic [31:0] data;
    start_up();
    for (int p = 0; p < PROFILES; p++) begin
      write_profile(p, $urandom_range(1000, 6000) << 8 | $urandom_range(0, 255),
                    $urandom_range(4000, 40000), $urandom_range(0, 4000),
                    $urandom_range(2, 8) << 8 | $urandom_range(0, 255),
                    $urandom_range(4, 24), $urandom_range(0, 4));
    end
    wait_init();
    measure_latency(latency);
    write_register(CONTROL, 3);

    // TRAFFIC WINDOW
    window_done = 1'b0;
    traffic = TRAFFIC_BALANCED;
    counting = 1'b1;
    fork
      begin
        wait_cycles(20000);
        window_done = 1'b1;
      end
      begin
        while (!window_done) begin
          case ($urandom_range(0, 7))
            0, 1: write_meter($urandom_range(0, 1023), $urandom_range(0, 30000), $urandom_range(0, 20),
                              $urandom_range(0, PROFILES - 1), 1'b0, 1'b0);
            2: check_meter($urandom_range(0, 1023));
            3: read_register(STATUS, data);
            default: read_register(EVENT, data);
          endcase
        end
      end
    join
    counting = 1'b0;
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    expect_no_drops();
    if (model.total_drops != 0) fail("the model dropped updates");
    $display("charges %0d, events %0d", model.charge_count, model.total_events);
    $display("FIGURE descriptors_per_cycle %0.3f", real'(descriptors_sent) / real'(counted_cycles));
    $display("FIGURE decision_latency_cycles %0d", latency);
    if (latency != 4) fail($sformatf("decision latency %0d cycles", latency));
  endtask

  // Place a meter access so that the bank issues it offset cycles before the refill of the meter.
  // The sweep advances one step per core cycle while metering is active.
  task automatic timed_command(input string label, input int meter, input int command, input int offset);
    int target;
    int lead;
    int waited;
    int landed;
    aim_distance(label, offset);
    wait_port_idle();
    target = sweep_index(meter);
    waited = 0;
    forever begin
      lead = (target - offset - decode_delay() - 1 - int'(model.sweep)) & 1023;
      if (lead == 0) break;
      waited++;
      if (waited > 4096) begin
        fail($sformatf("%s: no reg_clk edge places an access %0d cycles before the refill of %03h", label,
                       offset, meter));
        return;
      end
      @(negedge reg_clk);
      port_mark = $realtime;
    end
    write_register(METER_COMMAND, command);
    wait_cycles(10);
    landed = model.refill_cycle[meter] - model.last_access_issue_cycle;
    hit_distance(label, landed);
    if (landed != offset)
      fail($sformatf("meter access landed %0d cycles before the refill of %03h, wanted %0d", landed, meter,
                     offset));
  endtask

  // A meter whose refill falls where the register port can place an access offset cycles before it,
  // from a falling reg_clk edge 120 to 519 edges ahead, which leaves time for the transfers between:
  // the first such meter in sweep order from a random block of four. At the ratio of four the port
  // reaches one index in every block.
  task automatic reachable_meter(input int offset, output int meter);
    bit reached [1024];
    int index;
    wait_port_idle();
    index = $urandom_range(0, 1023) & ~3;
    for (int ahead = 120; ahead < 520; ahead++)
      reached[(int'(model.sweep) + decode_delay_at(ahead) + 1 + offset) & 1023] = 1'b1;
    while (!reached[index]) index = (index + 1) & 1023;
    meter = meter_at_sweep(index);
  endtask

  task automatic write_field(input int profile, input int field, input int value);
    profile_field[profile][field] = value;
    write_register(PROFILE_BASE + 12'(8 * profile + field), value);
  endtask

  // Refills that bring a suppressed bucket to its burst, with the resume level one above the burst or
  // equal to it. Every bank has a meter of each kind, and the kinds are spread over all profiles.
  // Credits start at the burst, so the refill clamps whatever the rate, and rates are left alone.
  task automatic resume_levels(input int avoid [$]);
    int          kind_profiles [4][2] = '{'{1, 5}, '{2, 6}, '{3, 7}, '{4, 0}};
    int          limit [2] = '{24'hFFFFFF, 20'hFFFFF};
    int          meters [8][4];
    int          profiles [8][4];
    int          burst;
    int          resume;
    int          profile;
    int          bytes;
    int          packets;
    logic [31:0] state;
    int          count;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        profiles[b][k] = kind_profiles[k][b % 2];
        do meters[b][k] = meter_of(b, 32 * k + $urandom_range(0, 31));
        while (meters[b][k] inside {avoid});
      end
    end
    for (int round = 0; round < 3; round++) begin
      // Profile 0 keeps a zero burst and resume level, so that fresh meters stay at zero credits.
      for (int p = 1; p < PROFILES; p++) begin
        for (int bucket = 0; bucket < 2; bucket++) begin
          if (round == 0) begin
            case ((p + 3) % 4)
              0: burst = limit[bucket] - 1;
              2: burst = limit[bucket];
              default: burst = 0;
            endcase
            resume = ((p + 3) % 4 < 2) ? burst + 1 : burst;
          end else begin
            burst = $urandom_range(0, limit[bucket]);
            resume = (burst < limit[bucket] && $urandom_range(0, 2) != 0) ? burst + 1 : burst;
          end
          write_field(p, 3 * bucket + 1, burst);
          write_field(p, 3 * bucket + 2, resume);
        end
      end
      foreach (meters[b, k]) begin
        profile = profiles[b][k];
        write_meter(meters[b][k], profile_field[profile][1], profile_field[profile][4], profile, 1'b1, 1'b1);
      end
      wait_cycles(1100);
      foreach (meters[b, k]) begin
        profile = profiles[b][k];
        read_meter(meters[b][k], bytes, packets, state);
        if (state[8] != (profile_field[profile][2] > profile_field[profile][1])
            || state[9] != (profile_field[profile][5] > profile_field[profile][4]))
          fail($sformatf("meter %03h on profile %0d reads state %03h after a refill", meters[b][k], profile, state));
      end
    end
    foreach (meters[b, k]) write_meter(meters[b][k], 0, 0, 0, 1'b0, 1'b0);
    drain_events(count);
  endtask

  task automatic test_refill();
    int          meter;
    int          bytes [2];
    int          packets [2];
    int          refills;
    logic [31:0] state;
    logic [31:0] data;
    int          stamps [$];
    int          interval;
    int          count;
    int          fraction_meter [2];
    int          target;
    int          interval_meter;
    bit          reachable;
    int          rate_profiles [6] = '{0, 1, 4, 5, 6, 7};
    int          rate_meter [12];
    int          avoid [$];
    start_up();
    write_profile(0, 0, 0, 0, 0, 0, 0);
    write_profile(1, 1000 << 8, 100, 0, 1 << 8, 0, 0);
    write_profile(2, 3 << 8 | 8'h5B, 24'h7FFFFF, 0, 8'hA7, 20'h7FFFF, 0);
    write_profile(3, 8'h01, 24'h7FFFFF, 0, 7 << 8 | 8'hFF, 20'h7FFFF, 0);
    for (int p = 4; p < PROFILES; p++) write_random_profile(p);
    wait_init();
    calibrate_decode();

    // RELEASE INTERVAL
    meter = $urandom_range(0, 1023);
    interval_meter = meter;
    write_meter(meter, 100, 0, 1, 1'b0, 1'b0);
    write_register(CONTROL, 3);
    traffic = TRAFFIC_MANUAL;
    for (int sweep = 0; sweep < 5; sweep++) begin
      wait_refill(meter);
      wait_cycles(200);
      send(0, meter, 64);
    end
    wait_refill(meter);
    wait_cycles(20);
    count = 0;
    do begin
      read_register(EVENT, data);
      if (data[31] && data[30:21] == 10'(meter) && data[18] && !data[17]) stamps.push_back(int'(data[16:0]));
      count++;
    end while (data != 0 && count < 100);
    interval = -1;
    for (int i = 1; i < stamps.size(); i++) begin
      count = (stamps[i] - stamps[i - 1]) & 17'h1FFFF;
      if (count != 1024) fail($sformatf("release events %0d cycles apart", count));
      interval = count;
    end
    if (stamps.size() < 3) fail($sformatf("only %0d release events", stamps.size()));
    $display("FIGURE refill_interval_cycles %0d", interval);

    // FRACTIONAL RATES OVER 256 SWEEPS
    reachable_meter(-37, fraction_meter[0]);
    fraction_meter[1] = fraction_meter[0] ^ 10'h200;
    write_meter(fraction_meter[1], -5000000, -100000, 3, 1'b0, 1'b0);
    write_meter(fraction_meter[0], -1000000, -100000, 2, 1'b0, 1'b0);
    meter = fraction_meter[0];
    write_register(METER_INDEX, meter);
    timed_command("refill read", meter, 1, -37);
    refills = model.refill_count[meter];
    read_register(METER_BYTES, data);
    bytes[0] = int'(data);
    read_register(METER_PACKETS, data);
    packets[0] = int'(data);
    target = model.cycle + 256 * 1024 - 200;

    // RATES AND LIMITS OF EVERY PROFILE
    // Profiles 0, 1 and 4 to 7 take a random rate and, from a pass count that is a multiple of 128
    // on, its complement. Their meters start far below zero, so that no refill reaches a burst.
    avoid = '{fraction_meter[0], fraction_meter[1], interval_meter};
    foreach (rate_meter[i]) begin
      do rate_meter[i] = meter_of(i % 8, $urandom_range(0, 127));
      while (rate_meter[i] inside {avoid});
      avoid.push_back(rate_meter[i]);
      write_meter(rate_meter[i], -30000000, -3000000, rate_profiles[i % 6], 1'b0, 1'b0);
    end
    foreach (rate_profiles[i]) begin
      write_field(rate_profiles[i], 0, $urandom_range(0, 24'hFFFFFF));
      write_field(rate_profiles[i], 3, $urandom_range(0, 20'hFFFFF));
    end
    resume_levels(avoid);

    // The event goes to a rate meter, which has negative credits and can't be released.
    while (!model.cycle[16]) @(negedge clk);
    send(1, rate_meter[0], 64);
    wait_quiet();
    drain_events(count);
    if (count != 1) fail($sformatf("%0d events from a single charge", count));

    while (model.pass[6:0] != 0) @(negedge clk);
    foreach (rate_profiles[i]) begin
      write_field(rate_profiles[i], 0, ~profile_field[rate_profiles[i]][0] & 24'hFFFFFF);
      write_field(rate_profiles[i], 3, ~profile_field[rate_profiles[i]][3] & 20'hFFFFF);
    end
    // The second read lands 37 cycles after the 256th refill since the first where a reg_clk edge
    // reaches that cycle, as it always does at the ratio of four, and else as soon after that refill
    // as the port allows.
    wait_until_cycle(target);
    wait_port_idle();
    reachable = 1'b0;
    for (int ahead = 16; ahead < 400 && !reachable; ahead++)
      reachable = (model.cycle + decode_delay_at(ahead) + 1 == model.refill_cycle[meter] + 1024 + 37);
    write_register(METER_INDEX, meter);
    if (reachable) begin
      timed_command("refill read", meter, 1, -37);
    end else begin
      while (model.refill_count[meter] - refills < 256) @(negedge clk);
      write_register(METER_COMMAND, 1);
      hit_distance("refill read", model.refill_cycle[meter] - model.last_access_issue_cycle);
    end
    read_register(METER_BYTES, data);
    bytes[1] = int'(data);
    read_register(METER_PACKETS, data);
    packets[1] = int'(data);
    refills = model.refill_count[meter] - refills;
    $display("fraction: %0d refills, bytes %0d to %0d, packets %0d to %0d", refills, bytes[0], bytes[1],
             packets[0], packets[1]);
    if (refills != 256) fail($sformatf("%0d refills between the reads", refills));
    if (bytes[1] - bytes[0] != 256 * 3 + 8'h5B) fail("byte credit after 256 sweeps");
    if (packets[1] - packets[0] != 8'hA7) fail("packet credit after 256 sweeps");
    check_meter(fraction_meter[1]);
    foreach (rate_meter[i]) check_meter(rate_meter[i]);

    // Fresh meters must stay at zero credits for the next step.
    write_field(0, 0, 0);
    write_field(0, 3, 0);
    foreach (rate_meter[i]) write_meter(rate_meter[i], 0, 0, 0, 1'b0, 1'b0);
    write_meter(interval_meter, 0, 0, 0, 1'b0, 1'b0);

    // TIME STAMPS PAST THE 17-BIT WRAP
    shuffle_fresh();
    for (int i = 0; i < 3; i++) begin
      send(i, fresh_in_bank(2 * i + 1), 64);
      wait_cycles($urandom_range(1, 40));
    end
    wait_quiet();
    drain_events(count);
    if (count != 3) fail($sformatf("%0d events after the wrap", count));
  endtask

  // a refill of the bank in the cycle before or after the given one
  function automatic bit refill_beside(input int bank, input int cycle);
    for (int e = 0; e < 128; e++) begin
      int refill;
      refill = model.refill_cycle[meter_of(bank, e)];
      if (refill == cycle - 1 || refill == cycle + 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // whether an access to the bank can issue beside one of its refills from a falling reg_clk edge soon
  function automatic bit beside_reachable(input int bank);
    for (int ahead = 0; ahead < 64; ahead++) begin
      if (!(((int'(model.sweep) + decode_delay_at(ahead) + 1 - bank) & 7) inside {[2:6]})) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_storm();
    int          a;
    int          b;
    logic [31:0] data;
    logic [7:0]  covered;
    start_up();
    write_profile(0, 1500 << 8 | 8'h80, 6000, 3000, 2 << 8 | 8'h80, 8, 4);
    write_profile(1, 16'hFFFF << 8, 24'h7FFFFF, 24'h400000, 12'hFFF << 8, 20'h7FFFF, 20'h40000);
    write_profile(2, 0, 0, 0, 0, 0, 0);
    for (int p = 3; p < PROFILES; p++) write_random_profile(p);
    wait_init();
    write_register(CONTROL, 3);

    // SINGLE-CLASS STORM
    for (int c = 0; c < 4; c += 3) begin
      storm_class = c;
      traffic = TRAFFIC_STORM;
      fork
        wait_cycles(5000);
        repeat (40) read_register(EVENT, data);
      join
      traffic = TRAFFIC_IDLE;
      wait_quiet();
      for (int i = 0; i < 8; i++) check_meter(4 * $urandom_range(0, 255) + c);
    end
    expect_no_drops();

    // AGGREGATES IN ONE BANK
    b = $urandom_range(0, 7);
    a = $urandom_range(0, 127);
    aggregate_a = meter_of(b, a);
    aggregate_b = meter_of(b, (a + 1 + $urandom_range(0, 125)) % 128);
    for (int pattern = 0; pattern < 5; pattern++) begin
      write_meter(aggregate_a, 24'h7F0000, 20'h70000, 1, 1'b0, 1'b0);
      write_meter(aggregate_b, 24'h7F0000, 20'h70000, 1, 1'b0, 1'b0);
      aggregate_pattern = pattern;
      aggregate_length = (pattern == 0) ? 16383 : 0;
      traffic = TRAFFIC_AGGREGATE;
      fork
        wait_cycles(3000);
        repeat (10) check_meter(pattern[0] ? aggregate_a : aggregate_b);
      join
      traffic = TRAFFIC_IDLE;
      wait_quiet();
      check_meter(aggregate_a);
      check_meter(aggregate_b);
    end
    expect_no_drops();
    if (model.total_drops != 0) fail("the model dropped updates");

    // MERGES FROM A SMALL POOL
    pool.delete();
    for (int i = 0; i < 3; i++) pool.push_back(meter_of(b, (a + 7 * i) % 128));
    pool.push_back($urandom_range(0, 1023));
    density = 12;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(3000);
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    foreach (pool[i]) check_meter(pool[i]);

    // OVERLOAD OF ONE BANK
    write_profile(1, 0, 0, 0, 0, 0, 0);
    overload_bank = $urandom_range(0, 7);
    traffic = TRAFFIC_OVERLOAD;
    wait_cycles(300);
    write_register(DROP_COUNT + 12'(overload_bank), 0);
    read_register(DROP_COUNT + 12'(overload_bank), data);
    wait_cycles(300);
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    for (int i = 0; i < 8; i++) read_register(DROP_COUNT + 12'(i), data);
    if (model.total_drops == 0) fail("overload made no drops");

    // QUEUE BACKLOG IN EVERY BANK
    // Credits stay far from the burst and the floor, so a charge that is off by one byte stays in
    // the meter until it is read back. Each bank's meters are read while the next bank is loaded.
    write_profile(0, 24'hFFFFFF, 24'hFFFFFF, 0, 20'hFFFFF, 20'hFFFFF, 0);
    pulse_core_reset(core_reset_cycles);
    wait_init();
    write_register(CONTROL, 3);
    wait_cycles(4 * 1024);
    for (int b = 0; b <= 8; b++) begin
      int previous [$];
      previous = pool;
      pool.delete();
      if (b < 8) begin
        for (int i = $urandom_range(10, 20); i > 0; i--) pool.push_back(meter_of(b, $urandom_range(0, 127)));
        burst_left = 0;
        gap_left = 0;
        traffic = TRAFFIC_BURSTS;
      end else begin
        traffic = TRAFFIC_IDLE;
      end
      fork
        if (b < 8) wait_cycles(1500);
        if (b > 0) begin
          foreach (previous[i]) check_meter(previous[i]);
          read_register(DROP_COUNT + 12'(b - 1), data);
          if (data == 0) fail($sformatf("no drops in bank %0d", b - 1));
        end
      join
    end
    wait_quiet();

    // FULL QUEUE IN EVERY BANK
    // Under four distinct meters a cycle a queue holds seven entries after each take, since the removed
    // head still counts, and eight only after a cycle without a take. So a meter read of the loaded
    // bank is placed beside one of its refills, which leaves the queue full in a second cycle without
    // a take. The register port reaches that spot in six banks for a given sweep phase, so each round
    // lengthens the core reset by a cycle and enables metering during the initialization sweep.
    calibrate_decode();
    covered = '0;
    for (int round = 0; round < 8 && covered != 8'hFF; round++) begin
      pulse_core_reset(core_reset_cycles + round);
      write_register(CONTROL, 3);
      wait_init();
      for (int b = 0; b < 8; b++) begin
        int entries [$];
        wait_port_idle();
        if (covered[b] || !beside_reachable(b)) continue;
        covered[b] = 1'b1;

        // Meters take charges only after their first refill of profile 0.
        while (model.pass == 0 && model.sweep < 128) @(negedge clk);
        for (int e = 0; e < (model.pass == 0 ? int'(model.sweep) / 8 - 2 : 128); e++) entries.push_back(e);
        entries.shuffle();
        pool.delete();
        for (int i = 0; i < 12; i++) pool.push_back(meter_of(b, entries[i]));
        write_register(METER_INDEX, pool[0]);
        traffic = TRAFFIC_DISTINCT;
        wait_cycles(16);
        repeat (3) begin
          wait_port_idle();
          while (((int'(model.sweep) + decode_delay() + 1 - b) & 7) inside {[2:6]}) begin
            @(negedge reg_clk);
            port_mark = $realtime;
          end
          write_register(METER_COMMAND, 1);
          if (!refill_beside(b, model.last_access_issue_cycle))
            fail($sformatf("meter read of bank %0d in cycle %0d is not beside a refill", b,
                           model.last_access_issue_cycle));
        end
        traffic = TRAFFIC_IDLE;
        wait_quiet();

        foreach (pool[i]) begin
          write_register(METER_INDEX, pool[i]);
          write_register(METER_COMMAND, 1);
          read_register(METER_BYTES, data);
          read_register(METER_PACKETS, data);
        end
        read_register(DROP_COUNT + 12'(b), data);
        if (data == 0) fail($sformatf("full queue of bank %0d dropped nothing", b));
        if (data != model.drop_count[b])
          fail($sformatf("bank %0d counted %0d drops, expected %0d", b, data, model.drop_count[b]));
      end
    end
    if (covered != 8'hFF) fail($sformatf("full queue loaded in banks %b only", covered));
  endtask

  logic [5:0] profile_covered [8];   // offsets of a profile change before a refill, by bank

  task automatic test_registers();
    logic [31:0] other_commands [5] = '{0, 3, 5, 32'h101, 32'hFFFFFFFF};
    logic [11:0] listed [$] = '{ID, CONTROL, STATUS, EVENT, LOST_EVENTS, PROFILE_RANGE, ECC_CORRECTED,
                                ECC_UNCORR, ECC_LAST_METER, ECC_INJECT, METER_INDEX, METER_BYTES,
                                METER_PACKETS, METER_STATE, METER_COMMAND};
    int          range_meters [4] = '{100, 517, 518, 519};
    logic [31:0] data;
    int          count;
    int          address;
    int          bytes;
    int          packets;
    logic [31:0] state;
    start_up();

    // IDENTITY, CONTROL AND STATUS
    expect_register(ID, {24'h534301, 8'(PROFILES)});
    read_register(STATUS, data);
    if (data[0]) fail("initialization done too early");
    write_register(ID, 32'hFFFFFFFF);
    write_register(STATUS, 32'hFFFFFFFF);
    write_register(EVENT, 32'hFFFFFFFF);
    expect_register(ID, {24'h534301, 8'(PROFILES)});
    expect_register(EVENT, 0);
    write_register(CONTROL, 32'hFFFFFFFC);
    expect_register(CONTROL, 32'h3C);
    write_register(CONTROL, 32'hFFFFFFFE);
    expect_register(CONTROL, 32'h3E);

    // PROFILE TABLE
    for (int p = 0; p < 32; p++) begin
      for (int f = 0; f < 8; f++) write_register(PROFILE_BASE + 12'(8 * p + f), $urandom);
    end
    for (int p = 0; p < 32; p++) begin
      for (int f = 0; f < 8; f++) read_register(PROFILE_BASE + 12'(8 * p + f), data);
    end
    write_profile(0, 2000 << 8, 50000, 1000, 4 << 8, 40, 2);
    for (int p = 1; p < PROFILES; p++) write_random_profile(p);
    wait_init();
    expect_register(STATUS, 32'h1);
    write_register(CONTROL, 32'hFFFFFFFD);
    expect_register(CONTROL, 32'h3D);
    expect_register(STATUS, 32'h3);
    write_register(CONTROL, 2);

    // METER REGISTERS
    write_register(METER_INDEX, 32'hFFFFFFFF);
    expect_register(METER_INDEX, 32'h3FF);
    write_register(METER_BYTES, 32'h7C000000);
    expect_register(METER_BYTES, 32'hFC000000);
    write_register(METER_BYTES, 32'h83FFFFFF);
    expect_register(METER_BYTES, 32'h03FFFFFF);
    write_register(METER_PACKETS, 32'h00400000);
    expect_register(METER_PACKETS, 32'hFFC00000);
    write_register(METER_PACKETS, 32'hFF3FFFFF);
    expect_register(METER_PACKETS, 32'h003FFFFF);
    write_register(METER_STATE, 32'hFFFFFFFF);
    expect_register(METER_STATE, 32'h31F);
    expect_register(METER_COMMAND, 0);
    foreach (other_commands[i]) write_register(METER_COMMAND, other_commands[i]);
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: bytes = -(1 << 26);
        1: bytes = (1 << 26) - 1;
        default: bytes = $urandom_range(0, 1 << 27) - (1 << 26);
      endcase
      packets = (i % 4 == 1) ? -(1 << 22) : $urandom_range(0, 1 << 23) - (1 << 22);
      address = $urandom_range(0, 1023);
      write_meter(address, bytes, packets, $urandom_range(0, 31), 1'($urandom), 1'($urandom));
      read_meter(address, bytes, packets, state);
    end

    // ECC INJECTION FIELDS
    write_register(ECC_INJECT, 32'h7F01_3F2A);
    expect_register(ECC_INJECT, 32'h0701_3F2A & 32'h0701_3F3F);
    write_register(ECC_INJECT, 32'h0000_0000);
    expect_register(ECC_INJECT, 0);

    // UNMAPPED ADDRESSES
    for (int a = 12'h00A; a < 12'h010; a++) write_register(12'(a), $urandom);
    for (int a = 12'h015; a < 12'h020; a++) write_register(12'(a), $urandom);
    for (int i = 0; i < 40; i++) begin
      case (i % 3)
        0: address = $urandom_range(12'h028, 12'h0FF);
        1: address = $urandom_range(12'h200, 12'hFFF);
        default: address = 12'h100 + 8 * $urandom_range(PROFILES, 31) + $urandom_range(0, 7);
      endcase
      write_register(12'(address), $urandom);
      read_register(12'(address), data);
      if (data != 0) fail($sformatf("unmapped address %03h reads %08h", address, data));
    end
    for (int a = 12'h00A; a < 12'h010; a++) expect_register(12'(a), 0);
    for (int a = 12'h015; a < 12'h020; a++) expect_register(12'(a), 0);
    for (int p = 0; p < PROFILES; p++) begin
      expect_register(PROFILE_BASE + 12'(8 * p + 6), 0);
      expect_register(PROFILE_BASE + 12'(8 * p + 7), 0);
    end
    expect_register(CONTROL, 2);

    // ALIASES OF THE LISTED REGISTERS
    // Every unlisted address of the low page is read while the registers it could alias are nonzero.
    // Above 0x07F the low seven bits repeat the listed addresses, and above the profile table the
    // low eight bits do.
    for (int b = 0; b < 8; b++) listed.push_back(DROP_COUNT + 12'(b));
    write_register(ECC_INJECT, 32'h0501_2A15);
    write_register(METER_INDEX, 32'h2C9);
    write_register(METER_BYTES, 32'h0123_4567);
    write_register(METER_PACKETS, 32'h0005_A5A5);
    write_register(METER_STATE, 32'h206);
    foreach (listed[i]) begin
      if (listed[i] inside {CONTROL, ECC_INJECT, [METER_INDEX:METER_STATE]})
        write_register(listed[i] | 12'h080, $urandom);
    end
    expect_register(CONTROL, 2);
    expect_register(ECC_INJECT, 32'h0501_2A15);
    expect_register(METER_INDEX, 32'h2C9);
    expect_register(METER_BYTES, 32'h0123_4567);
    expect_register(METER_PACKETS, 32'h0005_A5A5);
    expect_register(METER_STATE, 32'h206);
    for (int a = 0; a < 12'h100; a++) begin
      if (!(12'(a) inside {listed})) expect_register(12'(a), 0);
    end
    foreach (listed[i]) expect_register(listed[i] | (12'h200 << (i % 3)), 0);
    expect_register(PROFILE_BASE + 12'(8 * PROFILES), 0);
    expect_register(12'hFFF, 0);
    write_register(ECC_INJECT, 0);

    // PROFILE INDEX OUT OF RANGE
    write_meter(100, 0, 0, PROFILES, 1'b0, 1'b0);
    write_meter(517, -300, -3, 31, 1'b1, 1'b1);
    write_meter(518, 50, 2, PROFILES + 4, 1'b0, 1'b0);
    write_meter(519, 0, 0, PROFILES - 1, 1'b0, 1'b0);
    write_register(CONTROL, 3);
    wait_cycles(2100);
    write_register(CONTROL, 2);
    wait_cycles(20);
    read_register(PROFILE_RANGE, data);
    if (data < 6) fail($sformatf("PROFILE_RANGE %0d after two sweeps", data));
    foreach (range_meters[i]) check_meter(range_meters[i]);
    write_register(PROFILE_RANGE, 32'hFFFFFFFF);
    expect_register(PROFILE_RANGE, 0);

    // EVENTS AND LOST EVENTS
    pulse_core_reset(core_reset_cycles);
    wait_init();
    write_register(CONTROL, 3);
    shuffle_fresh();
    traffic = TRAFFIC_MANUAL;
    align_to_clk();
    for (int i = 0; i < 100; i++) begin
      desc_valid = 4'hF;
      for (int p = 0; p < 4; p++) begin
        desc_meter[10 * p +: 10] = 10'(fresh_in_bank(4 * (i % 2) + p));
        desc_length[14 * p +: 14] = 100;
      end
      @(negedge clk);
    end
    desc_valid = '0;
    wait_quiet();
    read_register(STATUS, data);
    if (data[15:8] != 128) fail($sformatf("%0d events queued after the flood", data[15:8]));
    read_register(LOST_EVENTS, data);
    if (data == 0) fail("no lost events");
    write_register(LOST_EVENTS, 0);
    read_register(LOST_EVENTS, data);
    drain_events(count);
    write_register(LOST_EVENTS, 0);
    expect_register(LOST_EVENTS, 0);

    // DROP COUNTERS
    overload_bank = 5;
    traffic = TRAFFIC_OVERLOAD;
    wait_cycles(200);
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    for (int i = 0; i < 8; i++) read_register(DROP_COUNT + 12'(i), data);
    for (int i = 0; i < 8; i++) write_register(DROP_COUNT + 12'(i), 32'(i));
    for (int i = 0; i < 8; i++) expect_register(DROP_COUNT + 12'(i), 0);

    // ECC COUNTERS
    write_register(CONTROL, 0);
    write_register(ECC_INJECT, 32'h8000_0003 | {5'b0, bank_of(300), 24'b0});
    expect_register(ECC_INJECT, 32'h8000_0003 | {5'b0, bank_of(300), 24'b0});
    write_meter(300, 1234, 5, 1, 1'b0, 1'b0);
    expect_register(ECC_INJECT, {5'b0, bank_of(300), 24'h3});
    check_meter(300);
    write_register(ECC_INJECT, 32'h8001_0A03 | {5'b0, bank_of(301), 24'b0});
    write_meter(301, 1234, 5, 1, 1'b0, 1'b0);
    check_meter(301);
    expect_register(ECC_CORRECTED, 1);
    expect_register(ECC_UNCORR, 1);
    expect_register(ECC_LAST_METER, 32'h8000_0000 | 301);
    write_register(ECC_CORRECTED, 0);
    write_register(ECC_UNCORR, 0);
    write_register(ECC_LAST_METER, 0);
    expect_register(ECC_CORRECTED, 0);
    expect_register(ECC_UNCORR, 0);
    expect_register(ECC_LAST_METER, 0);

    // RESET VALUES
    // Every counter and read-write register holds a nonzero value when the core reset comes. The
    // second round leaves metering off, so that the armed injection survives until the reset.
    for (int round = 0; round < 2; round++) begin
      if (round == 0) pulse_core_reset(core_reset_cycles);
      wait_init();
      write_meter(302, -100, -1, 31, 1'b1, 1'b1);
      write_register(ECC_INJECT, 32'h8000_0011 | {5'b0, bank_of(303), 24'b0});
      write_meter(303, 777, 7, 2, 1'b0, 1'b0);
      check_meter(303);
      write_register(ECC_INJECT, 32'h8001_1411 | {5'b0, bank_of(304), 24'b0});
      write_meter(304, 777, 7, 2, 1'b0, 1'b0);
      check_meter(304);
      write_register(CONTROL, 3);
      shuffle_fresh();
      traffic = TRAFFIC_MANUAL;
      align_to_clk();
      for (int i = 0; i < 64; i++) begin
        desc_valid = 4'hF;
        for (int p = 0; p < 4; p++) begin
          desc_meter[10 * p +: 10] = 10'(fresh_in_bank(4 * (i % 2) + p));
          desc_length[14 * p +: 14] = 100;
        end
        @(negedge clk);
      end
      traffic = TRAFFIC_OVERLOAD;
      for (int b = 0; b < 8; b++) begin
        overload_bank = b;
        wait_cycles(24);
      end
      traffic = TRAFFIC_IDLE;
      wait_quiet();
      wait_refill(302);
      wait_cycles(10);
      for (int a = 4; a < 9; a++) begin
        read_register(12'(a), data);
        if (data == 0) fail($sformatf("register %03h is 0 before the reset", a));
      end
      for (int b = 0; b < 8; b++) begin
        read_register(DROP_COUNT + 12'(b), data);
        if (data == 0) fail($sformatf("bank %0d has no drops before the reset", b));
      end
      read_register(STATUS, data);
      if (data[15:8] == 0) fail("no events queued before the reset");

      write_register(CONTROL, round == 0 ? 3 : 2);
      write_register(ECC_INJECT, round == 0 ? 32'h0701_3F2A : 32'h8601_2A3F);
      write_register(METER_INDEX, round == 0 ? 32'h2AB : 32'h154);
      write_register(METER_BYTES, round == 0 ? 32'h05A5_A5A5 : 32'h025A_5A5A);
      write_register(METER_PACKETS, round == 0 ? 32'h0055_AA55 : 32'h002A_55AA);
      write_register(METER_STATE, round == 0 ? 32'h31F : 32'h215);
      for (int a = 1; a < 12'h014; a++) read_register(12'(a), data);
      pulse_core_reset(core_reset_cycles);
      expect_register(ID, {24'h534301, 8'(PROFILES)});
      for (int a = 1; a < 12'h015; a++) begin
        if (a == STATUS) read_register(STATUS, data);
        else expect_register(12'(a), 0);
      end
      for (int b = 0; b < 8; b++) expect_register(DROP_COUNT + 12'(b), 0);
      for (int p = 0; p < PROFILES; p++) begin
        for (int f = 0; f < 6; f++) expect_register(PROFILE_BASE + 12'(8 * p + f), profile_field[p][f]);
      end
    end

    // PROFILE CHANGE RIGHT BEFORE A REFILL
    // A meter still on the reset word (profile 0, which adds nothing) is written with the last profile
    // one to five cycles before its refill, and the refill must already add that profile's rates. For a
    // given phase of the sweep against reg_clk the register port reaches only some offsets in a bank,
    // so each round lengthens the core reset by a cycle and enables metering during the initialization
    // sweep to move the phase.
    write_profile(0, 0, 0, 0, 0, 0, 0);
    write_profile(PROFILES - 1, 3000 << 8, 200000, 0, 40 << 8, 2000, 0);
    calibrate_decode();
    profile_covered = '{default: '0};
    for (int round = 0; round < 8; round++) begin
      int used [$];
      int index;
      int placed;
      bit done;
      done = 1'b1;
      for (int b = 0; b < 8; b++) if (profile_covered[b] != 6'b111110) done = 1'b0;
      if (done) break;
      pulse_core_reset(core_reset_cycles + round);
      write_register(CONTROL, 1);
      bytes = $urandom_range(1, 100000);
      packets = $urandom_range(1, 1000);
      placed = 0;
      write_register(METER_BYTES, bytes);
      write_register(METER_PACKETS, packets);
      write_register(METER_STATE, PROFILES - 1);
      wait_init();

      // Each read leaves its result in the meter registers, and the next write carries it on. At most
      // 16 refills a round add to the carried credit, so it stays below the profile's burst.
      for (int b = 0; b < 8; b++) begin
        bit in_bank [6];
        wait_port_idle();
        for (int offset = 1; offset <= 5; offset++) begin
          in_bank[offset] = 1'b0;
          for (int ahead = 12; ahead < 300 && !in_bank[offset]; ahead++)
            in_bank[offset] = (((int'(model.sweep) + decode_delay_at(ahead) + 1 + offset - b) & 7) == 0);
        end
        for (int offset = 1; offset <= 5; offset++) begin
          bit reached;
          if (!in_bank[offset] || profile_covered[b][offset] || placed == 16) continue;
          wait_port_idle();
          // the first meter of the bank from 48 steps ahead that is not used yet and that a reg_clk
          // edge reaches at this offset
          index = (int'(model.sweep) + 48) & ~7 | b;
          reached = 1'b0;
          for (int tries = 0; tries < 128 && !reached; tries++) begin
            while (meter_at_sweep(index & 1023) inside {used}) index += 8;
            index = index & 1023;
            for (int ahead = 12; ahead < 300 && !reached; ahead++)
              reached = (((int'(model.sweep) + decode_delay_at(ahead) + 1 + offset - index) & 1023) == 0);
            if (!reached) index += 8;
          end
          if (!reached) continue;
          placed++;
          address = meter_at_sweep(index);
          used.push_back(address);
          write_register(METER_INDEX, address);
          timed_command("profile change", address, 2, offset);
          write_register(METER_COMMAND, 1);
          bytes += 3000;
          packets += 40;
          expect_register(METER_BYTES, bytes);
          expect_register(METER_PACKETS, packets);
          profile_covered[b][offset] = 1'b1;
        end
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (profile_covered[b] != 6'b111110)
        fail($sformatf("bank %0d saw offsets %b before its refill", b, profile_covered[b]));
    end
  endtask

  task automatic arm_injection(input int bank, input int bit_a, input int bit_b, input bit both);
    write_register(ECC_INJECT, {1'b1, 4'b0, 3'(bank), 7'b0, both, 2'b0, 6'(bit_b), 2'b0, 6'(bit_a)});
  endtask

  task automatic test_ecc();
    // bit A, bit B and flip both; the last two flip one bit
    int          injections [16][3] = '{'{0, 0, 0}, '{26, 0, 0}, '{49, 0, 0}, '{52, 0, 0}, '{55, 0, 0},
                                        '{56, 0, 0}, '{57, 0, 0}, '{63, 0, 0}, '{3, 40, 1}, '{26, 49, 1},
                                        '{50, 51, 1}, '{55, 56, 1}, '{10, 62, 1}, '{57, 63, 1},
                                        '{20, 20, 1}, '{33, 7, 0}};
    int          meter;
    int          pairs [$];
    logic [31:0] last_meter;
    logic [31:0] data;
    int          bytes;
    int          packets;
    logic [31:0] state;
    start_up();
    write_profile(0, 500 << 8, 100000, 0, 3 << 8, 100, 0);
    write_profile(3, 20000 << 8, 200000, 100, 50 << 8, 500, 1);
    for (int p = 1; p < PROFILES; p++) if (p != 3) write_random_profile(p);
    wait_init();

    // SINGLE AND DOUBLE FLIPS CAUGHT BY REGISTER READS
    last_meter = 0;
    foreach (injections[i]) begin
      meter = $urandom_range(0, 1023);
      arm_injection(bank_of(meter), injections[i][0], injections[i][1], injections[i][2] != 0);
      write_meter(meter, $urandom_range(0, 100000) - 50000, $urandom_range(0, 1000) - 500,
                  $urandom_range(0, PROFILES - 1), 1'($urandom), 1'($urandom));
      read_meter(meter, bytes, packets, state);
      read_meter(meter, bytes, packets, state);
      read_register(ECC_CORRECTED, data);
      read_register(ECC_UNCORR, data);
      if (injections[i][2] != 0 && injections[i][0] != injections[i][1]) last_meter = {1'b1, 21'b0, 10'(meter)};
      read_register(ECC_LAST_METER, data);
      if (data !== last_meter)
        fail($sformatf("ECC_LAST_METER %08h after flips %0d and %0d in meter %03h, expected %08h", data,
                       injections[i][0], injections[i][1], meter, last_meter));
    end
    expect_register(ECC_CORRECTED, 10);
    expect_register(ECC_UNCORR, 6);
    write_register(ECC_CORRECTED, 0);
    write_register(ECC_UNCORR, 0);
    write_register(ECC_LAST_METER, 32'hFFFFFFFF);
    expect_register(ECC_LAST_METER, 0);

    // A DOUBLE FLIP IN EVERY BANK
    for (int b = 0; b < 8; b++) begin
      int bit_a;
      int bit_b;
      meter = meter_of(b, $urandom_range(0, 127));
      bit_a = $urandom_range(0, 63);
      do bit_b = $urandom_range(0, 63);
      while (bit_b == bit_a);
      arm_injection(b, bit_a, bit_b, 1'b1);
      write_meter(meter, $urandom_range(1, 100000), $urandom_range(1, 1000), $urandom_range(0, PROFILES - 1),
                  1'b0, 1'b0);
      read_meter(meter, bytes, packets, state);
      if (bytes != 0 || packets != 0 || state != 0)
        fail($sformatf("meter %03h with flips %0d and %0d reads %0d, %0d, %03h", meter, bit_a, bit_b, bytes,
                       packets, state));
      expect_register(ECC_UNCORR, b + 1);
      expect_register(ECC_LAST_METER, {1'b1, 21'b0, 10'(meter)});
    end
    expect_register(ECC_CORRECTED, 0);
    write_register(ECC_UNCORR, 0);
    write_register(ECC_LAST_METER, 0);
    expect_register(ECC_UNCORR, 0);
    expect_register(ECC_LAST_METER, 0);

    // EVERY CODEWORD BIT OF EVERY BANK
    // Each read corrects the last flip and writes the word back with the next one, so a bit that is
    // not corrected stays wrong in the word until the final reads.
    for (int b = 0; b < 8; b++) begin
      meter = meter_of(b, $urandom_range(0, 127));
      bytes = $urandom_range(0, 1 << 27) - (1 << 26);
      packets = $urandom_range(0, 1 << 23) - (1 << 22);
      state = {22'b0, 2'($urandom), 3'b0, 5'($urandom)};
      write_meter(meter, bytes, packets, int'(state[4:0]), state[8], state[9]);
      for (int position = 0; position < 64; position++) begin
        arm_injection(b, position, position, 1'b0);
        write_register(METER_COMMAND, 1);
      end
      write_register(METER_COMMAND, 1);
      expect_register(METER_BYTES, bytes);
      expect_register(METER_PACKETS, packets);
      expect_register(METER_STATE, state);
      expect_register(ECC_CORRECTED, 64 * (b + 1));
    end
    expect_register(ECC_UNCORR, 0);
    write_register(ECC_CORRECTED, 0);

    // DOUBLE FLIPS IN THE PROFILE INDEX AND CREDIT SIGNS, FOUND BY REFILLS AND CHARGES
    pairs = '{51, 53, 26, 49, 52, 26, 49, 58};
    pool.delete();
    for (int i = 0; i < pairs.size(); i += 2) begin
      meter = meter_of(i, $urandom_range(0, 127));
      pool.push_back(meter);
      write_meter(meter, -2000, -20, 3, 1'b1, 1'b1);
      arm_injection(bank_of(meter), pairs[i], pairs[i + 1], 1'b1);
      write_meter(meter, (i == 2) ? 500 : -2000, (i == 2) ? 5 : -20, 3, i != 2, i != 2);
    end
    for (int i = 0; i < 4; i++) begin
      meter = meter_of(4 + i, $urandom_range(0, 127));
      pool.push_back(meter);
      arm_injection(bank_of(meter), pairs[2 * i], pairs[2 * i + 1], 1'b1);
      write_meter(meter, 5000, 50, 3, 1'b0, 1'b0);
    end
    write_register(CONTROL, 1);
    density = 4;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(2200);
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    foreach (pool[i]) check_meter(pool[i]);
    read_register(ECC_UNCORR, data);
    if (data != 8) fail($sformatf("ECC_UNCORRECTABLE %0d after eight double flips", data));

    // INJECTION UNDER TRAFFIC
    for (int i = 0; i < 6; i++) begin
      aggregate_a = $urandom_range(0, 1023);
      aggregate_b = aggregate_a;
      aggregate_pattern = 0;
      aggregate_length = 64;
      traffic = (i % 2) ? TRAFFIC_AGGREGATE : TRAFFIC_BALANCED;
      wait_cycles(50);
      arm_injection(i % 2 ? bank_of(aggregate_a) : $urandom_range(0, 7), $urandom_range(0, 63),
                    $urandom_range(0, 63), i >= 3);
      wait_cycles(50);
      traffic = TRAFFIC_IDLE;
      wait_cycles(1300);
      read_register(ECC_CORRECTED, data);
      read_register(ECC_UNCORR, data);
      read_register(ECC_LAST_METER, data);
    end
    wait_quiet();
    write_register(CONTROL, 0);
    for (int i = 0; i < 8; i++) check_meter(meter_of(i, $urandom_range(0, 127)));
  endtask

  int race_first = 1000;
  int race_last = -1000;

  // Read EVENT while a new event is collected delta cycles after the read's decode cycle.
  task automatic event_race(input int queued, input int delta);
    int ahead;
    int start;
    int meter;
    int count;
    int events;
    int collected;
    logic [31:0] data;
    int meters [4];
    for (int i = 0; i < queued; i++) meters[i] = fresh_in_bank(i);
    align_to_clk();
    for (int i = 0; i < queued; i++) begin
      desc_valid[i] = 1'b1;
      desc_meter[10 * i +: 10] = 10'(meters[i]);
      desc_length[14 * i +: 14] = 64;
    end
    @(negedge clk);
    desc_valid = '0;
    wait_quiet();
    wait_port_idle();
    ahead = 8;
    start = model.cycle + decode_delay_at(ahead) + delta - 11;
    meter = fresh_in_bank(4 + $urandom_range(0, 3));
    fork
      begin
        wait_until_cycle(start);
        events = model.total_events;
        send(0, meter, 64);
        while (model.total_events == events) @(negedge clk);
        collected = model.cycle;
      end
      begin
        repeat (ahead) @(negedge reg_clk);
        port_mark = $realtime;
        read_register(EVENT, data);
      end
    join
    collected -= model.last_decode_cycle;
    if (collected < race_first) race_first = collected;
    if (collected > race_last) race_last = collected;
    wait_quiet();
    drain_events(count);
  endtask

  task automatic test_events();
    logic [31:0] data;
    int          meter;
    int          count;
    start_up();
    write_profile(0, 0, 0, 0, 0, 0, 0);
    write_profile(1, 100 << 8, 1000, 0, 1 << 8, 10, 0);
    for (int p = 2; p < PROFILES; p++) write_random_profile(p);
    wait_init();
    calibrate_decode();
    write_register(CONTROL, 3);
    shuffle_fresh();
    traffic = TRAFFIC_MANUAL;

    // ONE EVENT ALONE
    meter = fresh_meter();
    send(2, meter, 64);
    wait_quiet();
    wait_with_port(20);
    if (event_irq !== 1'b1) fail("event_irq low with one event queued");
    read_register(EVENT, data);
    if (data[31:17] != {1'b1, 10'(meter), 4'b1111}) fail($sformatf("event %08h for meter %03h", data, meter));
    wait_with_port(16);
    if (event_irq !== 1'b0) fail("event_irq high after the only event was read");

    // BOTH BUCKETS RELEASED BY ONE REFILL
    meter = fresh_meter();
    write_meter(meter, -64, -1, 1, 1'b1, 1'b1);
    wait_refill(meter);
    wait_cycles(20);
    read_register(EVENT, data);
    if (data[31:17] != {1'b1, 10'(meter), 4'b1010}) fail($sformatf("release event %08h for meter %03h", data, meter));
    expect_register(EVENT, 0);

    // EVENTS AGAINST THE HEAD WORD PREFETCH
    for (int parity = 0; parity < 2; parity++) begin
      if (model.read_slot[0] != 1'(parity)) begin
        send(0, fresh_meter(), 64);
        wait_quiet();
        drain_events(count);
      end
      for (int queued = 0; queued < 4; queued++) begin
        for (int delta = -8; delta <= 6; delta++) event_race(queued, delta);
      end
    end
    $display("event races: new events collected from %0d to %0d cycles after the read", race_first, race_last);

    // FILL, OVERFLOW AND DRAIN
    pulse_core_reset(core_reset_cycles);
    wait_init();
    write_register(CONTROL, 3);
    shuffle_fresh();
    fork
      begin
        align_to_clk();
        for (int i = 0; i < 100; i++) begin
          desc_valid = 4'hF;
          for (int p = 0; p < 4; p++) begin
            desc_meter[10 * p +: 10] = 10'(fresh_in_bank(4 * (i % 2) + p));
            desc_length[14 * p +: 14] = 14'($urandom_range(1, 16383));
          end
          @(negedge clk);
        end
        desc_valid = '0;
      end
      begin
        wait_cycles(30);
        write_register(LOST_EVENTS, 0);
      end
    join
    wait_quiet();
    read_register(STATUS, data);
    if (data[15:8] != 128) fail($sformatf("%0d events queued", data[15:8]));
    read_register(LOST_EVENTS, data);
    drain_events(count);
    $display("drained %0d events, %0d lost", count, model.lost_events);
    wait_with_port(20);
    if (event_irq !== 1'b0) fail("event_irq high after draining");
    expect_register(STATUS, 32'h3);

    // INTERRUPT ENABLE
    write_register(CONTROL, 1);
    send(1, fresh_meter(), 64);
    wait_with_port(40);
    if (event_irq !== 1'b0) fail("event_irq high with the interrupt disabled");
    write_register(CONTROL, 3);
    wait_cycles(20);
    drain_events(count);
  endtask

  task automatic test_bypass();
    int          meter;
    int          bytes;
    int          packets;
    logic [31:0] state;
    int          target;
    start_up();
    write_profile(0, 10 << 8, 1000000, 0, 1 << 8, 10000, 0);
    write_profile(1, 1000 << 8, 1000000, 0, 30 << 8, 10000, 0);
    write_profile(2, 7 << 8, 1000000, 0, 2 << 8, 10000, 0);
    for (int p = 3; p < PROFILES; p++) write_random_profile(p);
    wait_init();
    calibrate_decode();
    write_register(CONTROL, 1);

    // METER WRITES BEFORE A REFILL
    for (int offset = 1; offset <= 7; offset++) begin
      reachable_meter(offset, meter);
      write_meter(meter, 100, 1, 0, 1'b0, 1'b0);
      write_register(METER_BYTES, 2000);
      write_register(METER_PACKETS, 20);
      write_register(METER_STATE, 1);
      timed_command("bypass write", meter, 2, offset);
      wait_cycles(10);
      check_meter(meter);
    end

    // METER READS BEFORE A REFILL
    for (int offset = 1; offset <= 5; offset++) begin
      reachable_meter(offset, meter);
      write_meter(meter, 100, 1, 2, 1'b1, 1'b0);
      write_register(METER_INDEX, meter);
      timed_command("bypass read", meter, 1, offset);
      read_register(METER_BYTES, state);
      read_register(METER_STATE, state);
    end

    // PROFILE WRITES AROUND THE REFILL'S P1 CYCLE
    for (int offset = -2; offset <= 3; offset++) begin
      reachable_meter(offset - 3, meter);
      write_meter(meter, 0, 0, 2, 1'b0, 1'b0);
      write_register(PROFILE_BASE + 12'(8 * 2), 7 << 8);
      wait_port_idle();
      target = sweep_index(meter);
      while (((target - (offset - 2) - decode_delay() - int'(model.sweep)) & 1023) != 0) begin
        @(negedge reg_clk);
        port_mark = $realtime;
      end
      write_register(PROFILE_BASE + 12'(8 * 2), 900 << 8);
      aim_distance("bypass profile", offset);
      hit_distance("bypass profile", model.refill_cycle[meter] + 2 - model.last_decode_cycle);
      if (model.refill_cycle[meter] + 2 - model.last_decode_cycle != offset)
        fail($sformatf("profile write %0d cycles before P1, wanted %0d",
                       model.refill_cycle[meter] + 2 - model.last_decode_cycle, offset));
      wait_cycles(10);
      check_meter(meter);
    end
    write_register(PROFILE_BASE + 12'(8 * 2), 7 << 8);

    // ONE ENTRY UNDER CHARGES, REFILLS AND REGISTER ACCESSES
    aggregate_a = $urandom_range(0, 1023);
    aggregate_b = aggregate_a ^ 10'h008;
    aggregate_length = 0;
    for (int pattern = 0; pattern < 5; pattern += 2) begin
      aggregate_pattern = pattern;
      traffic = TRAFFIC_AGGREGATE;
      for (int i = 0; i < 6; i++) begin
        write_meter(aggregate_a, $urandom_range(0, 200000), $urandom_range(0, 100), $urandom_range(0, 2),
                    1'b0, 1'b0);
        check_meter(aggregate_a);
        check_meter(aggregate_b);
      end
      traffic = TRAFFIC_IDLE;
      wait_quiet();
    end

    // CREDIT LIMITS
    write_register(CONTROL, 0);
    wait_cycles(10);
    meter = $urandom_range(0, 1023);
    write_meter(meter, (1 << 26) - 1, (1 << 22) - 1, 1, 1'b0, 1'b0);
    write_meter(meter ^ 1, -(1 << 26) + 10, -(1 << 22) + 1, 1, 1'b0, 1'b0);
    write_register(CONTROL, 1);
    traffic = TRAFFIC_MANUAL;
    for (int i = 0; i < 20; i++) send(i % 4, meter ^ 1, 16383);
    wait_cycles(1100);
    write_register(CONTROL, 0);
    check_meter(meter);
    check_meter(meter ^ 1);
  endtask

  int served [3];   // transfers decoded never, once and twice around a reset

  // A transfer that runs while the core reset is asserted after delay clk cycles.
  task automatic core_reset_during(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int delay);
    logic [31:0] rdata;
    bit          aborted;
    int          decodes;
    wait_port_idle();
    decodes = model.decode_count;
    fork
      reg_access(write, address, data, rdata, aborted);
      begin
        wait_cycles(delay);
        rst_n = 1'b0;
        wait_cycles(core_reset_cycles);
        rst_n = 1'b1;
      end
    join
    if (aborted) fail("transfer aborted by a core reset");
    decodes = model.decode_count - decodes;
    if (decodes >= 0 && decodes < 3) served[decodes]++;
  endtask

  task automatic test_reset_core();
    logic [11:0] held [4] = '{CONTROL, METER_COMMAND, METER_COMMAND, EVENT};
    logic [31:0] data;
    int          count;
    start_up();
    for (int p = 0; p < PROFILES; p++) write_random_profile(p);
    write_profile(0, 3000 << 8, 20000, 2000, 3 << 8, 10, 2);
    wait_init();
    write_register(CONTROL, 3);
    pool.delete();
    for (int i = 0; i < 40; i++) pool.push_back($urandom_range(0, 1023));
    density = 10;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(1500);

    // RESET IN TRAFFIC, ACCESSES IN THE FIRST CYCLES AFTER IT
    for (int lag = 0; lag < 3; lag++) begin
      pulse_core_reset(core_reset_cycles + lag);
      repeat (lag) @(negedge reg_clk);
      port_mark = $realtime;
      case (lag)
        0: write_register(METER_COMMAND, 2);
        1: write_register(METER_COMMAND, 1);
        default: read_register(STATUS, data);
      endcase
      write_register(METER_INDEX, pool[lag]);
      write_register(METER_COMMAND, 1);
      write_register(CONTROL, 3);
      wait_cycles(600);
    end

    // REQUESTS HELD ACROSS A CORE RESET
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = held[i];
      write_register(METER_INDEX, pool[i]);
      wait_port_idle();
      fork
        begin
          logic [31:0] rdata;
          bit          aborted;
          reg_access(address != EVENT, address, address == CONTROL ? 32'd3 : 32'(i), rdata, aborted);
        end
        begin
          rst_n = 1'b0;
          wait_cycles(core_reset_cycles);
          rst_n = 1'b1;
        end
      join
      if (address != CONTROL) write_register(CONTROL, 3);
      wait_cycles(400);
      foreach (pool[j]) if (j < 6) check_meter(pool[j]);
    end
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    expect_no_drops();

    // RESET IN EVERY CLK CYCLE OF A TRANSFER
    traffic = TRAFFIC_RANDOM;
    served = '{0, 0, 0};
    for (int delay = 0; delay < 34; delay++) begin
      core_reset_during(1'b1, CONTROL, 3, delay);
      core_reset_during(1'b0, STATUS, 0, delay);
    end
    wait_init();
    for (int delay = 0; delay < 44; delay++) begin
      write_register(METER_INDEX, pool[delay % 40]);
      write_register(METER_BYTES, delay);
      wait_init();
      core_reset_during(1'b1, METER_COMMAND, 2, delay);
      write_register(CONTROL, 3);
      check_meter(pool[delay % 40]);
    end
    $display("core reset sweep: %0d transfers served once, %0d served again after the reset", served[1], served[2]);
    if (served[1] == 0 || served[2] == 0) fail("core reset sweep missed an outcome");
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    drain_events(count);
  endtask

  int port_outcome [2][2];   // aborted or acknowledged, by decoded or not

  // A transfer that runs while the register port reset is asserted after delay clk cycles.
  task automatic port_reset_during(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int delay, input bit after_core_reset);
    logic [31:0] rdata;
    bit          aborted;
    int          decodes;
    wait_port_idle();
    decodes = model.decode_count;
    fork
      begin
        if (after_core_reset) wait_cycles(core_reset_cycles + 2);
        reg_access(write, address, data, rdata, aborted);
      end
      begin
        if (after_core_reset) begin
          rst_n = 1'b0;
          wait_cycles(core_reset_cycles);
          rst_n = 1'b1;
        end
        wait_cycles(delay);
        reg_rst_n = 1'b0;
        repeat (port_reset_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    port_outcome[aborted][model.decode_count != decodes]++;
    port_mark = $realtime;
    read_register(ID, rdata);
    if (rdata != {24'h534301, 8'(PROFILES)}) fail($sformatf("ID reads %08h after a port reset", rdata));
  endtask

  task automatic test_reset_port();
    logic [31:0] data;
    int          count;
    start_up();
    for (int p = 0; p < PROFILES; p++) write_random_profile(p);
    write_profile(0, 3000 << 8, 20000, 2000, 3 << 8, 10, 2);
    wait_init();
    write_register(CONTROL, 3);
    pool.delete();
    for (int i = 0; i < 40; i++) pool.push_back($urandom_range(0, 1023));
    density = 10;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(1000);

    // RESET IN TRAFFIC, ACCESS IN THE FIRST CYCLE AFTER IT
    pulse_port_reset(port_reset_cycles);
    port_mark = $realtime;
    read_register(CONTROL, data);
    pulse_port_reset(port_reset_cycles + 3);
    port_mark = $realtime;
    write_register(METER_INDEX, pool[0]);
    write_register(METER_COMMAND, 1);

    // RESET IN EVERY CYCLE OF A TRANSFER
    port_outcome = '{'{0, 0}, '{0, 0}};
    for (int delay = 0; delay < 40; delay++) begin
      port_reset_during(1'b1, CONTROL, delay % 2 ? 3 : 1, delay, 1'b0);
      write_register(CONTROL, 3);
    end
    for (int delay = 0; delay < 48; delay += 4) begin
      write_register(METER_INDEX, pool[delay / 4]);
      port_reset_during(1'b0, EVENT, 0, delay, 1'b0);
      port_reset_during(1'b1, METER_COMMAND, 1 + delay % 8 / 4, delay, 1'b0);
      write_register(CONTROL, 3);
      check_meter(pool[delay / 4]);
    end

    // RESET WHILE A METER ACCESS WAITS FOR THE INITIALIZATION SWEEP
    for (int delay = 0; delay < 180; delay += 4) begin
      write_register(METER_INDEX, pool[delay % 40]);
      port_reset_during(1'b1, METER_COMMAND, 1, delay, 1'b1);
      write_register(METER_INDEX, pool[(delay + 1) % 40]);
      write_register(METER_COMMAND, 1);
      read_register(METER_BYTES, data);
      write_register(CONTROL, 3);
    end
    $display("port reset sweep: %0d aborted before the decode, %0d aborted after it, %0d acknowledged",
             port_outcome[1][0], port_outcome[1][1], port_outcome[0][1]);
    if (port_outcome[1][0] == 0 || port_outcome[1][1] == 0 || port_outcome[0][1] == 0)
      fail("port reset sweep missed an outcome");
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    drain_events(count);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    int          count;
    start_up();
    for (int p = 0; p < PROFILES; p++) write_random_profile(p);
    write_profile(0, 3000 << 8, 20000, 2000, 3 << 8, 10, 2);
    wait_init();
    write_register(CONTROL, 3);
    pool.delete();
    for (int i = 0; i < 60; i++) pool.push_back($urandom_range(0, 1023));
    density = 12;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(800);

    // BOTH RESETS AT THEIR MINIMUM LENGTHS
    for (int order = 0; order < 4; order++) begin
      fork
        begin
          logic [31:0] rdata;
          bit          aborted;
          write_register(METER_INDEX, pool[order]);
          reg_access(1'b1, METER_COMMAND, 1, rdata, aborted);
        end
        begin
          wait_cycles(10 + 3 * order);
          fork
            begin
              if (order == 1) wait_cycles(17);
              pulse_core_reset(core_reset_cycles);
            end
            begin
              if (order == 2) wait_cycles(20);
              if (order == 3) wait_cycles(250);
              pulse_port_reset(port_reset_cycles);
            end
          join
        end
      join
      port_mark = -1.0;
      read_register(STATUS, data);
      write_register(CONTROL, 3);
      write_register(METER_INDEX, pool[order + 1]);
      write_register(METER_COMMAND, 1);
      wait_cycles(300);
    end

    // RANDOM START STATES
    for (int i = 0; i < 24; i++) begin
      traffic = traffic_t'($urandom_range(TRAFFIC_IDLE, TRAFFIC_STORM));
      aggregate_a = pool[i];
      wait_cycles($urandom_range(100, 1500));
      fork
        begin
          logic [31:0] rdata;
          bit          aborted;
          case ($urandom_range(0, 4))
            0: reg_access(1'b0, EVENT, 0, rdata, aborted);
            1: reg_access(1'b1, CONTROL, 3, rdata, aborted);
            2: reg_access(1'b1, METER_COMMAND, $urandom_range(1, 2), rdata, aborted);
            3: reg_access(1'b0, STATUS, 0, rdata, aborted);
            default: reg_access(1'b1, METER_BYTES, $urandom, rdata, aborted);
          endcase
        end
        begin
          wait_cycles($urandom_range(0, 60));
          case (i % 3)
            0: pulse_core_reset($urandom_range(core_reset_cycles, 3 * core_reset_cycles));
            1: pulse_port_reset($urandom_range(port_reset_cycles, port_reset_cycles + 20));
            default: begin
              fork
                pulse_core_reset($urandom_range(core_reset_cycles, 3 * core_reset_cycles));
                begin
                  wait_cycles($urandom_range(0, 40));
                  pulse_port_reset($urandom_range(port_reset_cycles, port_reset_cycles + 20));
                end
              join
            end
          endcase
        end
      join
      port_mark = -1.0;
      write_register(CONTROL, 3);
      write_register(METER_INDEX, pool[i]);
      write_register(METER_COMMAND, 1);
      read_register(METER_PACKETS, data);
    end
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    drain_events(count);
  endtask

  task automatic random_register_operation();
    logic [31:0] data;
    case ($urandom_range(0, 13))
      0: write_meter(pool[$urandom_range(0, pool.size() - 1)], $urandom_range(0, 1 << 27) - (1 << 26),
                     $urandom_range(0, 1 << 23) - (1 << 22), $urandom_range(0, PROFILES - 1),
                     1'($urandom), 1'($urandom));
      1: write_meter(pool[$urandom_range(0, pool.size() - 1)], $urandom_range(0, 60000),
                     $urandom_range(0, 60), $urandom_range(0, PROFILES - 1), 1'b0, 1'b0);
      2, 3: check_meter(pool[$urandom_range(0, pool.size() - 1)]);
      4, 5: read_register(EVENT, data);
      6: write_register(CONTROL, $urandom_range(0, 3) | 1);
      7: read_register(12'($urandom_range(0, 8)), data);
      8: write_register(12'($urandom_range(4, 7)), 0);
      9: read_register(DROP_COUNT + 12'($urandom_range(0, 7)), data);
      10: write_random_profile($urandom_range(0, PROFILES - 1));
      11: read_register(PROFILE_BASE + 12'($urandom_range(0, 8 * PROFILES - 1)), data);
      12: read_register(12'($urandom_range(0, 12'hFFF)), data);
      default: write_register(METER_COMMAND, $urandom_range(0, 2));
    endcase
  endtask

  task automatic test_random();
    int count;
    int stop;
    start_up();
    for (int p = 0; p < PROFILES; p++) write_random_profile(p);
    write_profile(0, 2500 << 8 | 8'h33, 12000, 3000, 3 << 8 | 8'h80, 8, 3);
    wait_init();
    write_register(CONTROL, 3);
    pool.delete();
    for (int i = 0; i < 48; i++) pool.push_back($urandom_range(0, 1023));
    for (int i = 0; i < 4; i++) write_meter(pool[i], 0, 0, $urandom_range(0, PROFILES - 1), 1'b0, 1'b0);
    stop = clock_count + 40000;
    while (clock_count < stop) begin
      case ($urandom_range(0, 9))
        0: begin
          traffic = traffic_t'($urandom_range(TRAFFIC_IDLE, TRAFFIC_AGGREGATE));
          density = $urandom_range(1, 16);
          storm_class = $urandom_range(0, 3);
          aggregate_a = pool[$urandom_range(0, pool.size() - 1)];
          aggregate_b = pool[$urandom_range(0, pool.size() - 1)];
          aggregate_pattern = $urandom_range(0, 4);
          aggregate_length = $urandom_range(0, 1) ? 0 : $urandom_range(0, 16383);
        end
        1: begin
          if ($urandom_range(0, 7) == 0) begin
            fork
              random_register_operation();
              begin
                wait_cycles($urandom_range(0, 40));
                case ($urandom_range(0, 2))
                  0: pulse_core_reset($urandom_range(core_reset_cycles, 60));
                  1: pulse_port_reset($urandom_range(port_reset_cycles, 80));
                  default: fork
                    pulse_core_reset($urandom_range(core_reset_cycles, 60));
                    pulse_port_reset($urandom_range(port_reset_cycles, 80));
                  join
                endcase
              end
            join
            port_mark = -1.0;
            write_register(CONTROL, 3);
          end
        end
        2: wait_cycles($urandom_range(1, 300));
        default: random_register_operation();
      endcase
    end
    traffic = TRAFFIC_IDLE;
    wait_quiet();
    drain_events(count);
  endtask

  // MONITOR MODE
  // A script holds one descriptor slot per pipe and cycle. It is played from the low phase of clk, and
  // the forward bit of each slot is taken four cycles after the slot stood at the pins.
  localparam int SCRIPT_CYCLES = 4096;

  logic [3:0]  script_valid [SCRIPT_CYCLES];
  logic [39:0] script_meter [SCRIPT_CYCLES];
  logic [55:0] script_length [SCRIPT_CYCLES];
  logic [3:0]  script_forward [SCRIPT_CYCLES];
  logic [3:0]  baseline_forward [SCRIPT_CYCLES];
  int          script_size = 0;
  int          script_start = 0;   // core cycle of the first slot
  logic [31:0] outcome [$];
  logic [31:0] baseline_outcome [$];

  function automatic void clear_script(input int size);
    script_size = size;
    for (int i = 0; i < size; i++) begin
      script_valid[i] = '0;
      script_meter[i] = {$urandom, $urandom};
      script_length[i] = {$urandom, $urandom};
    end
  endfunction

  function automatic void script_slot(input int index, input int pipe, input int meter, input int length);
    script_valid[index][pipe] = 1'b1;
    script_meter[index][10 * pipe +: 10] = 10'(meter);
    script_length[index][14 * pipe +: 14] = 14'(length);
  endfunction

  function automatic int slot_meter(input int index, input int pipe);
    return int'(script_meter[index][10 * pipe +: 10]);
  endfunction

  function automatic int slot_length(input int index, input int pipe);
    return int'(script_length[index][14 * pipe +: 14]);
  endfunction

  task automatic play_script();
    align_to_clk();
    traffic = TRAFFIC_MANUAL;
    script_start = model.cycle;
    for (int i = 0; i < script_size + 4; i++) begin
      if (i >= 4) script_forward[i - 4] = dec_forward;
      desc_valid = '0;
      if (i < script_size) begin
        desc_valid = script_valid[i];
        desc_meter = script_meter[i];
        desc_length = script_length[i];
      end
      @(negedge clk);
    end
  endtask

  // every pipe sends the meter in every cycle
  function automatic void steady_script(input int size, input int meter);
    clear_script(size);
    for (int i = 0; i < size; i++) begin
      for (int p = 0; p < 4; p++) script_slot(i, p, meter, random_length());
    end
  endfunction

  // forward bits of a script whose slots all carry a suppressed meter, with metering active
  task automatic expect_monitored(input logic [3:0] monitor, input string label);
    for (int i = 0; i < script_size; i++) begin
      if (script_forward[i] !== (script_valid[i] & monitor))
        fail($sformatf("%s: slot %0d valid %b forward %b under MONITOR %b", label, i, script_valid[i],
                       script_forward[i], monitor));
    end
  endtask

  // Profile fields that keep a suppressed meter as it is: no rate and no resume above zero credits.
  task automatic write_still_profile(input int profile);
    write_profile(profile, 0, 0, 0, 0, 0, 0);
  endtask

  // A CONTROL write raised at a given falling reg_clk edge, on a port that must be idle there so that
  // its decode cycle was predicted right.
  task automatic write_control_at(input longint planned, input logic [31:0] value);
    while (reg_edges < planned) @(negedge reg_clk);
    if (reg_edges != planned || !(model.bridge_state == 0 && model.ack_level === 1'b0 && model.access_busy === 1'b0))
      fail($sformatf("CONTROL write planned at reg_clk edge %0d raised at edge %0d, port idle %b", planned, reg_edges,
                     model.bridge_state == 0 && model.ack_level === 1'b0 && model.access_busy === 1'b0));
    port_mark = $realtime;
    write_register(CONTROL, value);
  endtask

  task automatic monitor_registers();
    logic [31:0] value;
    int          held;
    int          written;
    int          cleared;
    int          descriptor_cycle;
    int          set_distance;
    int          clear_distance;
    int          set_ahead;
    int          clear_ahead;
    int          set_cycle;
    int          clear_cycle;
    longint      first_edge;

    // CONTROL READ-BACK
    for (int i = 0; i < 32; i++) begin
      write_register(CONTROL, 32'd1 << i);
      expect_register(CONTROL, (32'd1 << i) & 32'h3F);
    end
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      write_register(CONTROL, value);
      expect_register(CONTROL, value & 32'h3F);
    end
    write_register(CONTROL, 32'hFFFFFFFF);
    expect_register(CONTROL, 32'h3F);
    write_register(CONTROL, 32'hFFFFFFC0);
    expect_register(CONTROL, 0);

    // MONITOR WRITES AROUND DESCRIPTORS IN FLIGHT
    // Every pipe sends a suppressed meter in every cycle of a script. The write that sets MONITOR[p]
    // decodes 0 to 4 cycles after the first descriptor and the write that clears it 0 to 4 cycles after
    // the last, so each distance from a descriptor to a write is taken at both ends of the traffic and
    // all of them in between. MONITOR must apply from the descriptor of its decode cycle less one.
    if (decode_base < 0) calibrate_decode();
    write_still_profile(PROFILES - 1);
    held = $urandom_range(0, 1023);
    write_meter(held, -1000, -10, PROFILES - 1, 1'b1, 1'b1);
    write_register(CONTROL, 1);
    for (int p = 0; p < 4; p++) begin
      for (int distance = 0; distance < 5; distance++) begin
        set_distance = distance;
        clear_distance = (distance + p) % 5;
        aim_distance("monitor set", set_distance);
        aim_distance("monitor clear", clear_distance);
        wait_port_idle();
        first_edge = reg_edges;
        set_ahead = 4;
        clear_ahead = set_ahead + 12 + p;
        set_cycle = model.cycle + decode_delay_at(set_ahead);
        clear_cycle = model.cycle + decode_delay_at(clear_ahead);
        steady_script(clear_cycle - clear_distance - (set_cycle - set_distance) + 1, held);
        fork
          begin
            wait_until_cycle(set_cycle - set_distance);
            play_script();
          end
          begin
            write_control_at(first_edge + 2 * set_ahead, 1 | 4 << p);
            written = model.last_decode_cycle;
            write_control_at(first_edge + 2 * clear_ahead, 1);
            cleared = model.last_decode_cycle;
          end
        join
        hit_distance("monitor set", written - script_start);
        hit_distance("monitor clear", cleared - (script_start + script_size - 1));
        if (written - script_start != set_distance || cleared - (script_start + script_size - 1) != clear_distance)
          fail($sformatf("MONITOR writes decoded in cycles %0d and %0d, wanted %0d after the descriptor of cycle %0d and %0d after that of cycle %0d",
                         written, cleared, set_distance, script_start, clear_distance, script_start + script_size - 1));
        for (int i = 0; i < script_size; i++) begin
          descriptor_cycle = script_start + i;
          for (int q = 0; q < 4; q++) begin
            if (script_forward[i][q] !== (q == p && descriptor_cycle >= written - 1 && descriptor_cycle < cleared - 1))
              fail($sformatf("pipe %0d forward %b for the descriptor of cycle %0d, MONITOR[%0d] set in cycle %0d and cleared in %0d",
                             q, script_forward[i][q], descriptor_cycle, p, written, cleared));
          end
        end
      end
    end
  endtask

  task automatic monitor_pipes();
    int          held;
    int          open [3];
    int          shared;
    int          pipes [2];
    int          monitored;
    int          other;
    int          count;
    int          credit;
    int          bytes;
    int          packets;
    logic [31:0] state;
    bit          closed;

    // EACH PIPE ALONE IN MONITOR MODE
    write_still_profile(0);
    write_profile(1, 0, 24'h7FFFFF, 24'h7FFFFF, 0, 20'h7FFFF, 20'h7FFFF);
    write_profile(2, 16'hFFFF << 8, 24'h7FFFFF, 24'h400000, 12'hFFF << 8, 20'h7FFFF, 20'h40000);
    pulse_core_reset(core_reset_cycles);
    wait_init();
    held = $urandom_range(0, 1023);
    foreach (open[i]) open[i] = held ^ (i + 1) << 3;
    write_meter(held, -5000, -50, 0, 1'b1, 1'b1);
    foreach (open[i]) write_meter(open[i], 24'h7F0000, 20'h70000, 2, 1'b0, 1'b0);
    for (int p = 0; p < 4; p++) begin
      write_register(CONTROL, 1 | 4 << p);
      clear_script(160);
      for (int i = 0; i < script_size; i++) begin
        for (int q = 0; q < 4; q++) begin
          if ($urandom_range(0, 3) != 0)
            script_slot(i, q, $urandom_range(0, 1) ? held : open[$urandom_range(0, 2)], random_length());
        end
      end
      play_script();
      for (int i = 0; i < script_size; i++) begin
        for (int q = 0; q < 4; q++) begin
          if (script_forward[i][q] !== (script_valid[i][q] && (q == p || slot_meter(i, q) != held)))
            fail($sformatf("pipe %0d forward %b for meter %03h (valid %b) with MONITOR on pipe %0d", q,
                           script_forward[i][q], slot_meter(i, q), script_valid[i][q], p));
        end
      end
    end
    write_register(CONTROL, 1);
    read_meter(held, bytes, packets, state);
    if (bytes != -5000 || packets != -50 || state != 32'h300)
      fail($sformatf("suppressed meter %03h reads %0d, %0d, %03h after monitored traffic", held, bytes, packets, state));
    foreach (open[i]) check_meter(open[i]);

    // LINK AGGREGATE WITH ONE PIPE MONITORED
    // Both pipes see the same slice bit and are charged while the unmonitored one forwards, so the
    // meter loses exactly the lengths of both pipes in the cycles the unmonitored pipe forwarded.
    for (int round = 0; round < 2; round++) begin
      pipes[0] = $urandom_range(0, 2);
      pipes[1] = $urandom_range(pipes[0] + 1, 3);
      monitored = pipes[1 - round];
      other = pipes[round];
      do shared = $urandom_range(0, 1023);
      while (shared == held || shared inside {open});
      write_meter(shared, 30000, 1000, 1, 1'b0, 1'b0);
      write_register(CONTROL, 1 | 4 << monitored);
      clear_script(160);
      for (int i = 0; i < script_size; i++) begin
        for (int q = 0; q < 4; q++) begin
          if (q inside {pipes}) script_slot(i, q, shared, random_length());
          else if ($urandom_range(0, 1)) script_slot(i, q, open[$urandom_range(0, 2)], random_length());
        end
      end
      play_script();
      count = 0;
      credit = 30000;
      closed = 1'b0;
      for (int i = 0; i < script_size; i++) begin
        if (script_forward[i][monitored] !== 1'b1)
          fail($sformatf("monitored pipe %0d suppressed slot %0d of the aggregate", monitored, i));
        if (script_forward[i][other] === 1'b1) begin
          if (closed) fail($sformatf("pipe %0d forwarded slot %0d after the aggregate was suppressed", other, i));
          count++;
          credit -= slot_length(i, pipes[0]) + slot_length(i, pipes[1]);
        end else begin
          closed = 1'b1;
        end
      end
      if (count == 0 || count == script_size)
        fail($sformatf("pipe %0d forwarded %0d of %0d slots of the aggregate", other, count, script_size));
      read_meter(shared, bytes, packets, state);
      if (bytes != credit || packets != 1000 - 2 * count || state != 32'h101)
        fail($sformatf("aggregate %03h reads %0d, %0d, %03h, expected %0d, %0d, 101 after %0d charged cycles",
                       shared, bytes, packets, state, credit, 1000 - 2 * count, count));
    end
    write_register(CONTROL, 1);
  endtask

  // One run of the comparison script. CONTROL is written before the initialization sweep ends, so
  // metering starts in the same cycle of every pass, and the script starts in cycle 200. The closing
  // CONTROL write is planned first, at a falling reg_clk edge far ahead, and the core reset is released
  // in the clk cycle that makes that write decode in cycle end_cycle, so that refills, event stamps and
  // counters fall in the same cycles in each pass at any ratio, phase and drift of the clocks.
  localparam int PASS_SCRIPT_CYCLE = 200;
  localparam int RESET_TO_CYCLE_ZERO = 3;   // rising clk edges from the release of rst_n to cycle 0

  task automatic monitor_pass(input logic [31:0] control, input int meters [$]);
    logic [31:0] data;
    int          bytes;
    int          packets;
    logic [31:0] state;
    int          count;
    int          end_cycle;
    int          ahead;
    int          delay;
    int          decodes;
    longint      release_count;
    longint      end_edge;
    outcome.delete();

    // PLAN
    end_cycle = PASS_SCRIPT_CYCLE + script_size + 200;
    wait_port_idle();
    ahead = floor_ratio(real'(end_cycle + core_reset_cycles));
    do begin
      ahead++;
      delay = decode_delay_at(ahead);
    end while (delay + 1 - RESET_TO_CYCLE_ZERO - end_cycle < core_reset_cycles + 2);
    release_count = clock_count + delay + 1 - RESET_TO_CYCLE_ZERO - end_cycle;
    end_edge = reg_edges + 2 * ahead;

    // CORE RESET AND TRAFFIC
    @(negedge clk);
    rst_n = 1'b0;
    while (clock_count < release_count) @(negedge clk);
    rst_n = 1'b1;
    decodes = model.decode_count;
    write_register(CONTROL, control);
    if (model.decode_count != decodes + 1 || model.last_decode_cycle >= 127)
      fail($sformatf("CONTROL decoded in cycle %0d, not before the initialization sweep ends in cycle 127",
                     model.last_decode_cycle));
    wait_until_cycle(PASS_SCRIPT_CYCLE);
    play_script();
    write_control_at(end_edge, 0);
    if (model.last_decode_cycle != end_cycle)
      fail($sformatf("closing CONTROL write decoded in cycle %0d, planned for cycle %0d", model.last_decode_cycle,
                     end_cycle));

    // READ-BACK
    wait_quiet();
    for (int b = 0; b < 8; b++) begin
      read_register(DROP_COUNT + 12'(b), data);
      outcome.push_back(data);
    end
    for (int a = LOST_EVENTS; a <= ECC_LAST_METER; a++) begin
      read_register(12'(a), data);
      outcome.push_back(data);
    end
    read_register(STATUS, data);
    outcome.push_back(data);
    count = 0;
    do begin
      read_register(EVENT, data);
      outcome.push_back(data);
      count++;
    end while (data != 0 && count < 200);
    foreach (meters[i]) begin
      read_meter(meters[i], bytes, packets, state);
      outcome.push_back(bytes);
      outcome.push_back(packets);
      outcome.push_back(state);
    end
  endtask

  task automatic compare_outcome(input string label);
    if (outcome.size() != baseline_outcome.size()) begin
      fail($sformatf("%s: %0d words read back, %0d without MONITOR", label, outcome.size(), baseline_outcome.size()));
    end else begin
      foreach (outcome[i]) begin
        if (outcome[i] !== baseline_outcome[i])
          fail($sformatf("%s: word %0d reads %08h, %08h without MONITOR", label, i, outcome[i], baseline_outcome[i]));
      end
    end
  endtask

  task automatic monitor_compare();
    int          pool_meters [12];
    int          meters [$];
    int          bank;
    int          entry;
    int          suppressed [4];
    logic [3:0]  partial;
    logic [3:0]  expected;
    int          count;

    // SAME TRAFFIC WITH AND WITHOUT MONITOR
    // Storms on a pool, an overloaded bank, two aggregates and idle slots, all on profile 0, which
    // releases a meter at its next refill.
    write_profile(0, 20000 << 8 | 8'h40, 40000, 5000, 20 << 8 | 8'h80, 40, 5);
    foreach (pool_meters[i]) begin
      do pool_meters[i] = $urandom_range(0, 1023);
      while (pool_meters[i] inside {meters});
      meters.push_back(pool_meters[i]);
    end
    bank = $urandom_range(0, 7);
    clear_script(800);
    for (int i = 0; i < script_size; i++) begin
      entry = $urandom_range(0, 15);
      for (int p = 0; p < 4; p++) begin
        if (i < 400) begin
          if ($urandom_range(0, 15) < 14) script_slot(i, p, pool_meters[$urandom_range(0, 11)], random_length());
        end else if (i < 480) begin
          script_slot(i, p, meter_of(bank, (entry + 5 * p) % 16), random_length());
        end else if (i < 700) begin
          script_slot(i, p, pool_meters[$urandom_range(0, 1)], random_length());
        end
      end
    end
    meters = '{pool_meters[0], pool_meters[1], pool_meters[2], meter_of(bank, $urandom_range(0, 15)),
               meter_of(bank, $urandom_range(0, 15))};

    if (decode_base < 0) calibrate_decode();
    monitor_pass(1, meters);
    baseline_outcome = outcome;
    suppressed = '{0, 0, 0, 0};
    for (int i = 0; i < script_size; i++) begin
      baseline_forward[i] = script_forward[i];
      for (int p = 0; p < 4; p++) if (script_valid[i][p] && !script_forward[i][p]) suppressed[p]++;
    end
    foreach (suppressed[p]) if (suppressed[p] == 0) fail($sformatf("the script suppressed nothing on pipe %0d", p));
    count = 0;
    for (int b = 0; b < 8; b++) count += int'(baseline_outcome[b]);
    $display("monitor comparison: %0d words, %0d events, %0d drops, %0d %0d %0d %0d suppressed", outcome.size(),
             baseline_outcome[13][15:8], count, suppressed[0], suppressed[1], suppressed[2], suppressed[3]);
    if (count == 0) fail("the script dropped no update");

    do partial = 4'($urandom);
    while (partial == 0 || partial == 4'hF);
    for (int round = 0; round < 2; round++) begin
      logic [3:0] monitor;
      monitor = round == 0 ? 4'hF : partial;
      monitor_pass(1 | 32'(monitor) << 2, meters);
      compare_outcome($sformatf("MONITOR %b", monitor));
      for (int i = 0; i < script_size; i++) begin
        expected = (script_valid[i] & monitor) | (baseline_forward[i] & ~monitor);
        if (script_forward[i] !== expected)
          fail($sformatf("MONITOR %b: slot %0d valid %b forward %b, expected %b", monitor, i, script_valid[i],
                         script_forward[i], expected));
      end
    end

    // METERING INACTIVE WITH MONITOR SET
    // Nothing is charged or refilled, so every meter keeps the reset word and every counter stays 0.
    monitor_pass(32'h3C, meters);
    for (int i = 0; i < script_size; i++) begin
      if (script_forward[i] !== script_valid[i])
        fail($sformatf("inactive: slot %0d valid %b forward %b", i, script_valid[i], script_forward[i]));
    end
    foreach (outcome[i]) begin
      if (outcome[i] !== 32'(i == 13))
        fail($sformatf("inactive: word %0d reads %08h", i, outcome[i]));
    end
  endtask

  task automatic monitor_core_reset();
    int          held;
    logic [3:0]  monitor;

    // MONITOR ACROSS A CORE RESET
    // Traffic runs on into the reset, and the bits must be 0 afterwards in the decision as well.
    write_still_profile(PROFILES - 1);
    held = $urandom_range(0, 1023);
    for (int round = 0; round < 2; round++) begin
      monitor = (round == 0) ? 4'hF : 4'($urandom_range(1, 14));
      wait_init();
      write_meter(held, -3000, -30, PROFILES - 1, 1'b1, 1'b1);
      write_register(CONTROL, 1 | 32'(monitor) << 2);
      expect_register(CONTROL, 1 | 32'(monitor) << 2);
      steady_script(24, held);
      play_script();
      expect_monitored(monitor, "before the core reset");
      steady_script(80, held);
      fork
        play_script();
        begin
          wait_cycles(20);
          pulse_core_reset(core_reset_cycles);
        end
      join
      expect_register(CONTROL, 0);
      wait_init();
      write_meter(held, -3000, -30, PROFILES - 1, 1'b1, 1'b1);
      write_register(CONTROL, 1);
      steady_script(24, held);
      play_script();
      expect_monitored(4'h0, "after the core reset");
    end
    write_register(CONTROL, 3);
  endtask

  task automatic monitor_port_reset();
    int          held;
    logic [3:0]  monitor;
    logic [31:0] data;

    // MONITOR ACROSS A REGISTER PORT RESET
    // The decision keeps the bits while the port is in reset, and CONTROL still holds them after it.
    write_still_profile(PROFILES - 1);
    held = $urandom_range(0, 1023);
    write_meter(held, -3000, -30, PROFILES - 1, 1'b1, 1'b1);
    for (int round = 0; round < 2; round++) begin
      monitor = (round == 0) ? 4'hF : 4'($urandom_range(1, 14));
      write_register(CONTROL, 1 | 32'(monitor) << 2);
      steady_script(int'($ceil(real'(port_reset_cycles) * reg_period_ns / period_ns)) + 40, held);
      fork
        play_script();
        pulse_port_reset(port_reset_cycles);
      join
      expect_monitored(monitor, "through a port reset");
      port_mark = -1.0;
      expect_register(CONTROL, 1 | 32'(monitor) << 2);
    end

    // PORT RESET DURING A MONITOR WRITE
    for (int delay = 0; delay < 40; delay += 5) begin
      port_reset_during(1'b1, CONTROL, 1 | $urandom_range(0, 15) << 2, delay, 1'b0);
      read_register(CONTROL, data);
      steady_script(12, held);
      play_script();
      expect_monitored(data[5:2], "after a port reset during a write");
    end
    write_register(CONTROL, 3);
  endtask

  task automatic monitor_random();
    int stop;

    // RANDOM TRAFFIC WITH MONITOR WRITES
    stop = clock_count + 4000;
    while (clock_count < stop) begin
      case ($urandom_range(0, 7))
        0: begin
          traffic = traffic_t'($urandom_range(TRAFFIC_IDLE, TRAFFIC_AGGREGATE));
          density = $urandom_range(1, 16);
          storm_class = $urandom_range(0, 3);
          aggregate_a = pool[$urandom_range(0, pool.size() - 1)];
          aggregate_b = pool[$urandom_range(0, pool.size() - 1)];
          aggregate_pattern = $urandom_range(0, 4);
          aggregate_length = $urandom_range(0, 1) ? 0 : $urandom_range(0, 16383);
        end
        1, 2: write_register(CONTROL, $urandom_range(0, 15) << 2 | $urandom_range(0, 1) << 1
                                      | ($urandom_range(0, 5) != 0));
        3: wait_cycles($urandom_range(1, 200));
        default: random_register_operation();
      endcase
    end
    traffic = TRAFFIC_IDLE;
    wait_quiet();
  endtask

  // MAIN
  // Each test has its own process, which keeps the simulator's generated code small.
  string test_names [11] = '{"workload", "refill", "storm", "registers", "ecc", "events", "bypass",
                             "reset_core", "reset_port", "reset_both", "random"};

  function automatic bit chosen(input string name);
    string selected;
    int    seed;
    if (!$value$plusargs("test=%s", selected)) selected = "workload";
    if (selected != name) return 1'b0;
    test_name = name;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    return 1'b1;
  endfunction

  task automatic end_test();
    wait_cycles(20);
    finish_bench();
  endtask

  initial begin
    string selected;
    bit    known;
    if (!$value$plusargs("test=%s", selected)) selected = "workload";
    known = 1'b0;
    foreach (test_names[i]) if (test_names[i] == selected) known = 1'b1;
    if (!known) begin
      test_name = selected;
      fail({"unknown test ", selected});
      finish_bench();
    end
  end

  initial if (chosen("workload")) begin test_workload(); end_test(); end
  initial if (chosen("refill")) begin test_refill(); end_test(); end
  initial if (chosen("storm")) begin test_storm(); monitor_pipes(); monitor_compare(); end_test(); end
  initial if (chosen("registers")) begin test_registers(); monitor_registers(); end_test(); end
  initial if (chosen("ecc")) begin test_ecc(); end_test(); end
  initial if (chosen("events")) begin test_events(); end_test(); end
  initial if (chosen("bypass")) begin test_bypass(); end_test(); end
  initial if (chosen("reset_core")) begin test_reset_core(); monitor_core_reset(); end_test(); end
  initial if (chosen("reset_port")) begin test_reset_port(); monitor_port_reset(); end_test(); end
  initial if (chosen("reset_both")) begin test_reset_both(); end_test(); end
  initial if (chosen("random")) begin test_random(); monitor_random(); end_test(); end

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog: the test did not finish");
    finish_bench();
  end

  // ADDED CHECKS
  initial begin
    int value;
    if ($value$plusargs("port_exact=%d", value)) port_exact = (value != 0);
  end


  always @(negedge reg_clk) begin
    model_ack_held = (model_ack === 1'b1);
    model_rdata_held = model_rdata;
    port_reset_held = (model.reg_rst_sync[1] !== 1'b1);
  end

  always @(posedge reg_clk) begin
    bit          ack;
    logic [31:0] rdata;
    bit          model_ack_seen;
    int          take_first;
    int          take_last;
    int          first;
    int          last;
    port_edge++;
    ack = (reg_ack === 1'b1);
    rdata = reg_rdata;
    model_ack_seen = model_ack_held;
    if (port_checking) begin
      if (!ack && rdata !== '0 && model_rdata_held === '0 && !model_ack_seen && port_edge > 4)
        fail($sformatf("reg_rdata %08h while reg_ack is low", rdata));
      if (model_ack_seen) model_results.push_back(model_rdata_held);
      if (reg_rst_n !== 1'b1 || rst_n !== 1'b1 || model.in_reset !== 1'b0 || model.init_done !== 1'b1)
        port_windowed = 1'b0;
      if (ack) begin
        if (!port_open) fail("reg_ack without a transfer");
        else begin
          if (port_open_write && rdata !== '0) fail($sformatf("reg_rdata %08h on the reg_ack of a write", rdata));
          dut_results.push_back(rdata);
          port_transfers++;
          if (port_windowed) begin
            take_first = port_seen_edge;
            take_last = port_seen_edge;
            if (port_last_ack + 4 + floor_ratio(2.0) > take_first) take_first = port_last_ack + 4 + floor_ratio(2.0);
            if (port_last_ack + 3 + ceil_ratio(3.0) > take_last) take_last = port_last_ack + 3 + ceil_ratio(3.0);
            first = take_first + 3 + floor_ratio(port_open_meter ? 9.0 : 3.0);
            last = take_last + 2 + ceil_ratio(port_open_meter ? 11.0 : 4.0);
            port_in_window++;
            if (port_edge - 1 < first || port_edge - 1 > last)
              fail($sformatf("reg_ack of the %s of %03h at reg_clk edge %0d, outside its window %0d to %0d",
                             port_open_write ? "write" : "read", port_open_address, port_edge - 1, first, last));
          end
          port_open = 1'b0;
          port_last_ack = port_edge - 1;
        end
      end
      while (dut_results.size() != 0 && model_results.size() != 0) begin
        if (dut_results[0] !== model_results[0])
          fail($sformatf("transfer read %08h, the model's read %08h", dut_results[0], model_results[0]));
        void'(dut_results.pop_front());
        void'(model_results.pop_front());
      end
      // A port reset acts two edges after reg_rst_n falls, and a transfer may still be acknowledged
      // in between. It is cut once the reset acts.
      if (port_reset_held) begin
        if (port_open) port_aborted++;
        port_open = 1'b0;
        model_results.delete();
        dut_results.delete();
        port_last_ack = -1000;
      end
      if (port_open && (reg_req !== 1'b1 || reg_write !== port_open_write || reg_addr !== port_open_address
                        || reg_wdata !== port_open_data) && reg_rst_n === 1'b1)
        fail("register request changed before its reg_ack");
      if (!port_open && reg_req === 1'b1 && reg_rst_n === 1'b1 && !port_reset_held && !ack) begin
        port_open = 1'b1;
        port_seen_edge = port_edge;
        port_open_write = reg_write;
        port_open_address = reg_addr;
        port_open_data = reg_wdata;
        port_open_meter = reg_write && reg_addr == METER_COMMAND && (reg_wdata == 1 || reg_wdata == 2);
        port_windowed = (port_last_ack >= 0 && model.in_reset === 1'b0 && model.init_done === 1'b1);
      end
    end
  end

endmodule

diff -ru a/tb/saurashtra_sc_tb.sv b/tb/saurashtra_sc_tb.sv
--- a/tb/saurashtra_sc_tb.sv
+++ b/tb/saurashtra_sc_tb.sv
@@ -1396,9 +1396,9 @@
     expect_register(ID, {24'h534301, 8'(PROFILES)});
     expect_register(EVENT, 0);
     write_register(CONTROL, 32'hFFFFFFFC);
-    expect_register(CONTROL, 0);
+    expect_register(CONTROL, 32'h3C);
     write_register(CONTROL, 32'hFFFFFFFE);
-    expect_register(CONTROL, 2);
+    expect_register(CONTROL, 32'h3E);
 
     // PROFILE TABLE
     for (int p = 0; p < 32; p++) begin
@@ -1412,7 +1412,7 @@
     wait_init();
     expect_register(STATUS, 32'h1);
     write_register(CONTROL, 32'hFFFFFFFD);
-    expect_register(CONTROL, 1);
+    expect_register(CONTROL, 32'h3D);
     expect_register(STATUS, 32'h3);
     write_register(CONTROL, 2);
 
@@ -2434,6 +2434,528 @@
     drain_events(count);
   endtask
 
+  // MONITOR MODE
+  // A script holds one descriptor slot per pipe and cycle. It is played from the low phase of clk, and
+  // the forward bit of each slot is taken four cycles after the slot stood at the pins.
+  localparam int SCRIPT_CYCLES = 4096;
+
+  logic [3:0]  script_valid [SCRIPT_CYCLES];
+  logic [39:0] script_meter [SCRIPT_CYCLES];
+  logic [55:0] script_length [SCRIPT_CYCLES];
+  logic [3:0]  script_forward [SCRIPT_CYCLES];
+  logic [3:0]  baseline_forward [SCRIPT_CYCLES];
+  int          script_size = 0;
+  int          script_start = 0;   // core cycle of the first slot
+  logic [31:0] outcome [$];
+  logic [31:0] baseline_outcome [$];
+
+  function automatic void clear_script(input int size);
+    script_size = size;
+    for (int i = 0; i < size; i++) begin
+      script_valid[i] = '0;
+      script_meter[i] = {$urandom, $urandom};
+      script_length[i] = {$urandom, $urandom};
+    end
+  endfunction
+
+  function automatic void script_slot(input int index, input int pipe, input int meter, input int length);
+    script_valid[index][pipe] = 1'b1;
+    script_meter[index][10 * pipe +: 10] = 10'(meter);
+    script_length[index][14 * pipe +: 14] = 14'(length);
+  endfunction
+
+  function automatic int slot_meter(input int index, input int pipe);
+    return int'(script_meter[index][10 * pipe +: 10]);
+  endfunction
+
+  function automatic int slot_length(input int index, input int pipe);
+    return int'(script_length[index][14 * pipe +: 14]);
+  endfunction
+
+  task automatic play_script();
+    align_to_clk();
+    traffic = TRAFFIC_MANUAL;
+    script_start = model.cycle;
+    for (int i = 0; i < script_size + 4; i++) begin
+      if (i >= 4) script_forward[i - 4] = dec_forward;
+      desc_valid = '0;
+      if (i < script_size) begin
+        desc_valid = script_valid[i];
+        desc_meter = script_meter[i];
+        desc_length = script_length[i];
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // every pipe sends the meter in every cycle
+  function automatic void steady_script(input int size, input int meter);
+    clear_script(size);
+    for (int i = 0; i < size; i++) begin
+      for (int p = 0; p < 4; p++) script_slot(i, p, meter, random_length());
+    end
+  endfunction
+
+  // forward bits of a script whose slots all carry a suppressed meter, with metering active
+  task automatic expect_monitored(input logic [3:0] monitor, input string label);
+    for (int i = 0; i < script_size; i++) begin
+      if (script_forward[i] !== (script_valid[i] & monitor))
+        fail($sformatf("%s: slot %0d valid %b forward %b under MONITOR %b", label, i, script_valid[i],
+                       script_forward[i], monitor));
+    end
+  endtask
+
+  // Profile fields that keep a suppressed meter as it is: no rate and no resume above zero credits.
+  task automatic write_still_profile(input int profile);
+    write_profile(profile, 0, 0, 0, 0, 0, 0);
+  endtask
+
+  // A CONTROL write raised at a given falling reg_clk edge, on a port that must be idle there so that
+  // its decode cycle was predicted right.
+  task automatic write_control_at(input longint planned, input logic [31:0] value);
+    while (reg_edges < planned) @(negedge reg_clk);
+    if (reg_edges != planned || !(model.bridge_state == 0 && model.ack_level === 1'b0 && model.access_busy === 1'b0))
+      fail($sformatf("CONTROL write planned at reg_clk edge %0d raised at edge %0d, port idle %b", planned, reg_edges,
+                     model.bridge_state == 0 && model.ack_level === 1'b0 && model.access_busy === 1'b0));
+    port_mark = $realtime;
+    write_register(CONTROL, value);
+  endtask
+
+  task automatic monitor_registers();
+    logic [31:0] value;
+    int          held;
+    int          written;
+    int          cleared;
+    int          descriptor_cycle;
+    int          set_distance;
+    int          clear_distance;
+    int          set_ahead;
+    int          clear_ahead;
+    int          set_cycle;
+    int          clear_cycle;
+    longint      first_edge;
+
+    // CONTROL READ-BACK
+    for (int i = 0; i < 32; i++) begin
+      write_register(CONTROL, 32'd1 << i);
+      expect_register(CONTROL, (32'd1 << i) & 32'h3F);
+    end
+    for (int i = 0; i < 8; i++) begin
+      value = $urandom;
+      write_register(CONTROL, value);
+      expect_register(CONTROL, value & 32'h3F);
+    end
+    write_register(CONTROL, 32'hFFFFFFFF);
+    expect_register(CONTROL, 32'h3F);
+    write_register(CONTROL, 32'hFFFFFFC0);
+    expect_register(CONTROL, 0);
+
+    // MONITOR WRITES AROUND DESCRIPTORS IN FLIGHT
+    // Every pipe sends a suppressed meter in every cycle of a script. The write that sets MONITOR[p]
+    // decodes 0 to 4 cycles after the first descriptor and the write that clears it 0 to 4 cycles after
+    // the last, so each distance from a descriptor to a write is taken at both ends of the traffic and
+    // all of them in between. MONITOR must apply from the descriptor of its decode cycle less one.
+    if (decode_base < 0) calibrate_decode();
+    write_still_profile(PROFILES - 1);
+    held = $urandom_range(0, 1023);
+    write_meter(held, -1000, -10, PROFILES - 1, 1'b1, 1'b1);
+    write_register(CONTROL, 1);
+    for (int p = 0; p < 4; p++) begin
+      for (int distance = 0; distance < 5; distance++) begin
+        set_distance = distance;
+        clear_distance = (distance + p) % 5;
+        aim_distance("monitor set", set_distance);
+        aim_distance("monitor clear", clear_distance);
+        wait_port_idle();
+        first_edge = reg_edges;
+        set_ahead = 4;
+        clear_ahead = set_ahead + 12 + p;
+        set_cycle = model.cycle + decode_delay_at(set_ahead);
+        clear_cycle = model.cycle + decode_delay_at(clear_ahead);
+        steady_script(clear_cycle - clear_distance - (set_cycle - set_distance) + 1, held);
+        fork
+          begin
+            wait_until_cycle(set_cycle - set_distance);
+            play_script();
+          end
+          begin
+            write_control_at(first_edge + 2 * set_ahead, 1 | 4 << p);
+            written = model.last_decode_cycle;
+            write_control_at(first_edge + 2 * clear_ahead, 1);
+            cleared = model.last_decode_cycle;
+          end
+        join
+        hit_distance("monitor set", written - script_start);
+        hit_distance("monitor clear", cleared - (script_start + script_size - 1));
+        if (written - script_start != set_distance || cleared - (script_start + script_size - 1) != clear_distance)
+          fail($sformatf("MONITOR writes decoded in cycles %0d and %0d, wanted %0d after the descriptor of cycle %0d and %0d after that of cycle %0d",
+                         written, cleared, set_distance, script_start, clear_distance, script_start + script_size - 1));
+        for (int i = 0; i < script_size; i++) begin
+          descriptor_cycle = script_start + i;
+          for (int q = 0; q < 4; q++) begin
+            if (script_forward[i][q] !== (q == p && descriptor_cycle >= written - 1 && descriptor_cycle < cleared - 1))
+              fail($sformatf("pipe %0d forward %b for the descriptor of cycle %0d, MONITOR[%0d] set in cycle %0d and cleared in %0d",
+                             q, script_forward[i][q], descriptor_cycle, p, written, cleared));
+          end
+        end
+      end
+    end
+  endtask
+
+  task automatic monitor_pipes();
+    int          held;
+    int          open [3];
+    int          shared;
+    int          pipes [2];
+    int          monitored;
+    int          other;
+    int          count;
+    int          credit;
+    int          bytes;
+    int          packets;
+    logic [31:0] state;
+    bit          closed;
+
+    // EACH PIPE ALONE IN MONITOR MODE
+    write_still_profile(0);
+    write_profile(1, 0, 24'h7FFFFF, 24'h7FFFFF, 0, 20'h7FFFF, 20'h7FFFF);
+    write_profile(2, 16'hFFFF << 8, 24'h7FFFFF, 24'h400000, 12'hFFF << 8, 20'h7FFFF, 20'h40000);
+    pulse_core_reset(core_reset_cycles);
+    wait_init();
+    held = $urandom_range(0, 1023);
+    foreach (open[i]) open[i] = held ^ (i + 1) << 3;
+    write_meter(held, -5000, -50, 0, 1'b1, 1'b1);
+    foreach (open[i]) write_meter(open[i], 24'h7F0000, 20'h70000, 2, 1'b0, 1'b0);
+    for (int p = 0; p < 4; p++) begin
+      write_register(CONTROL, 1 | 4 << p);
+      clear_script(160);
+      for (int i = 0; i < script_size; i++) begin
+        for (int q = 0; q < 4; q++) begin
+          if ($urandom_range(0, 3) != 0)
+            script_slot(i, q, $urandom_range(0, 1) ? held : open[$urandom_range(0, 2)], random_length());
+        end
+      end
+      play_script();
+      for (int i = 0; i < script_size; i++) begin
+        for (int q = 0; q < 4; q++) begin
+          if (script_forward[i][q] !== (script_valid[i][q] && (q == p || slot_meter(i, q) != held)))
+            fail($sformatf("pipe %0d forward %b for meter %03h (valid %b) with MONITOR on pipe %0d", q,
+                           script_forward[i][q], slot_meter(i, q), script_valid[i][q], p));
+        end
+      end
+    end
+    write_register(CONTROL, 1);
+    read_meter(held, bytes, packets, state);
+    if (bytes != -5000 || packets != -50 || state != 32'h300)
+      fail($sformatf("suppressed meter %03h reads %0d, %0d, %03h after monitored traffic", held, bytes, packets, state));
+    foreach (open[i]) check_meter(open[i]);
+
+    // LINK AGGREGATE WITH ONE PIPE MONITORED
+    // Both pipes see the same slice bit and are charged while the unmonitored one forwards, so the
+    // meter loses exactly the lengths of both pipes in the cycles the unmonitored pipe forwarded.
+    for (int round = 0; round < 2; round++) begin
+      pipes[0] = $urandom_range(0, 2);
+      pipes[1] = $urandom_range(pipes[0] + 1, 3);
+      monitored = pipes[1 - round];
+      other = pipes[round];
+      do shared = $urandom_range(0, 1023);
+      while (shared == held || shared inside {open});
+      write_meter(shared, 30000, 1000, 1, 1'b0, 1'b0);
+      write_register(CONTROL, 1 | 4 << monitored);
+      clear_script(160);
+      for (int i = 0; i < script_size; i++) begin
+        for (int q = 0; q < 4; q++) begin
+          if (q inside {pipes}) script_slot(i, q, shared, random_length());
+          else if ($urandom_range(0, 1)) script_slot(i, q, open[$urandom_range(0, 2)], random_length());
+        end
+      end
+      play_script();
+      count = 0;
+      credit = 30000;
+      closed = 1'b0;
+      for (int i = 0; i < script_size; i++) begin
+        if (script_forward[i][monitored] !== 1'b1)
+          fail($sformatf("monitored pipe %0d suppressed slot %0d of the aggregate", monitored, i));
+        if (script_forward[i][other] === 1'b1) begin
+          if (closed) fail($sformatf("pipe %0d forwarded slot %0d after the aggregate was suppressed", other, i));
+          count++;
+          credit -= slot_length(i, pipes[0]) + slot_length(i, pipes[1]);
+        end else begin
+          closed = 1'b1;
+        end
+      end
+      if (count == 0 || count == script_size)
+        fail($sformatf("pipe %0d forwarded %0d of %0d slots of the aggregate", other, count, script_size));
+      read_meter(shared, bytes, packets, state);
+      if (bytes != credit || packets != 1000 - 2 * count || state != 32'h101)
+        fail($sformatf("aggregate %03h reads %0d, %0d, %03h, expected %0d, %0d, 101 after %0d charged cycles",
+                       shared, bytes, packets, state, credit, 1000 - 2 * count, count));
+    end
+    write_register(CONTROL, 1);
+  endtask
+
+  // One run of the comparison script. CONTROL is written before the initialization sweep ends, so
+  // metering starts in the same cycle of every pass, and the script starts in cycle 200. The closing
+  // CONTROL write is planned first, at a falling reg_clk edge far ahead, and the core reset is released
+  // in the clk cycle that makes that write decode in cycle end_cycle, so that refills, event stamps and
+  // counters fall in the same cycles in each pass at any ratio, phase and drift of the clocks.
+  localparam int PASS_SCRIPT_CYCLE = 200;
+  localparam int RESET_TO_CYCLE_ZERO = 3;   // rising clk edges from the release of rst_n to cycle 0
+
+  task automatic monitor_pass(input logic [31:0] control, input int meters [$]);
+    logic [31:0] data;
+    int          bytes;
+    int          packets;
+    logic [31:0] state;
+    int          count;
+    int          end_cycle;
+    int          ahead;
+    int          delay;
+    int          decodes;
+    longint      release_count;
+    longint      end_edge;
+    outcome.delete();
+
+    // PLAN
+    end_cycle = PASS_SCRIPT_CYCLE + script_size + 200;
+    wait_port_idle();
+    ahead = floor_ratio(real'(end_cycle + core_reset_cycles));
+    do begin
+      ahead++;
+      delay = decode_delay_at(ahead);
+    end while (delay + 1 - RESET_TO_CYCLE_ZERO - end_cycle < core_reset_cycles + 2);
+    release_count = clock_count + delay + 1 - RESET_TO_CYCLE_ZERO - end_cycle;
+    end_edge = reg_edges + 2 * ahead;
+
+    // CORE RESET AND TRAFFIC
+    @(negedge clk);
+    rst_n = 1'b0;
+    while (clock_count < release_count) @(negedge clk);
+    rst_n = 1'b1;
+    decodes = model.decode_count;
+    write_register(CONTROL, control);
+    if (model.decode_count != decodes + 1 || model.last_decode_cycle >= 127)
+      fail($sformatf("CONTROL decoded in cycle %0d, not before the initialization sweep ends in cycle 127",
+                     model.last_decode_cycle));
+    wait_until_cycle(PASS_SCRIPT_CYCLE);
+    play_script();
+    write_control_at(end_edge, 0);
+    if (model.last_decode_cycle != end_cycle)
+      fail($sformatf("closing CONTROL write decoded in cycle %0d, planned for cycle %0d", model.last_decode_cycle,
+                     end_cycle));
+
+    // READ-BACK
+    wait_quiet();
+    for (int b = 0; b < 8; b++) begin
+      read_register(DROP_COUNT + 12'(b), data);
+      outcome.push_back(data);
+    end
+    for (int a = LOST_EVENTS; a <= ECC_LAST_METER; a++) begin
+      read_register(12'(a), data);
+      outcome.push_back(data);
+    end
+    read_register(STATUS, data);
+    outcome.push_back(data);
+    count = 0;
+    do begin
+      read_register(EVENT, data);
+      outcome.push_back(data);
+      count++;
+    end while (data != 0 && count < 200);
+    foreach (meters[i]) begin
+      read_meter(meters[i], bytes, packets, state);
+      outcome.push_back(bytes);
+      outcome.push_back(packets);
+      outcome.push_back(state);
+    end
+  endtask
+
+  task automatic compare_outcome(input string label);
+    if (outcome.size() != baseline_outcome.size()) begin
+      fail($sformatf("%s: %0d words read back, %0d without MONITOR", label, outcome.size(), baseline_outcome.size()));
+    end else begin
+      foreach (outcome[i]) begin
+        if (outcome[i] !== baseline_outcome[i])
+          fail($sformatf("%s: word %0d reads %08h, %08h without MONITOR", label, i, outcome[i], baseline_outcome[i]));
+      end
+    end
+  endtask
+
+  task automatic monitor_compare();
+    int          pool_meters [12];
+    int          meters [$];
+    int          bank;
+    int          entry;
+    int          suppressed [4];
+    logic [3:0]  partial;
+    logic [3:0]  expected;
+    int          count;
+
+    // SAME TRAFFIC WITH AND WITHOUT MONITOR
+    // Storms on a pool, an overloaded bank, two aggregates and idle slots, all on profile 0, which
+    // releases a meter at its next refill.
+    write_profile(0, 20000 << 8 | 8'h40, 40000, 5000, 20 << 8 | 8'h80, 40, 5);
+    foreach (pool_meters[i]) begin
+      do pool_meters[i] = $urandom_range(0, 1023);
+      while (pool_meters[i] inside {meters});
+      meters.push_back(pool_meters[i]);
+    end
+    bank = $urandom_range(0, 7);
+    clear_script(800);
+    for (int i = 0; i < script_size; i++) begin
+      entry = $urandom_range(0, 15);
+      for (int p = 0; p < 4; p++) begin
+        if (i < 400) begin
+          if ($urandom_range(0, 15) < 14) script_slot(i, p, pool_meters[$urandom_range(0, 11)], random_length());
+        end else if (i < 480) begin
+          script_slot(i, p, meter_of(bank, (entry + 5 * p) % 16), random_length());
+        end else if (i < 700) begin
+          script_slot(i, p, pool_meters[$urandom_range(0, 1)], random_length());
+        end
+      end
+    end
+    meters = '{pool_meters[0], pool_meters[1], pool_meters[2], meter_of(bank, $urandom_range(0, 15)),
+               meter_of(bank, $urandom_range(0, 15))};
+
+    if (decode_base < 0) calibrate_decode();
+    monitor_pass(1, meters);
+    baseline_outcome = outcome;
+    suppressed = '{0, 0, 0, 0};
+    for (int i = 0; i < script_size; i++) begin
+      baseline_forward[i] = script_forward[i];
+      for (int p = 0; p < 4; p++) if (script_valid[i][p] && !script_forward[i][p]) suppressed[p]++;
+    end
+    foreach (suppressed[p]) if (suppressed[p] == 0) fail($sformatf("the script suppressed nothing on pipe %0d", p));
+    count = 0;
+    for (int b = 0; b < 8; b++) count += int'(baseline_outcome[b]);
+    $display("monitor comparison: %0d words, %0d events, %0d drops, %0d %0d %0d %0d suppressed", outcome.size(),
+             baseline_outcome[13][15:8], count, suppressed[0], suppressed[1], suppressed[2], suppressed[3]);
+    if (count == 0) fail("the script dropped no update");
+
+    do partial = 4'($urandom);
+    while (partial == 0 || partial == 4'hF);
+    for (int round = 0; round < 2; round++) begin
+      logic [3:0] monitor;
+      monitor = round == 0 ? 4'hF : partial;
+      monitor_pass(1 | 32'(monitor) << 2, meters);
+      compare_outcome($sformatf("MONITOR %b", monitor));
+      for (int i = 0; i < script_size; i++) begin
+        expected = (script_valid[i] & monitor) | (baseline_forward[i] & ~monitor);
+        if (script_forward[i] !== expected)
+          fail($sformatf("MONITOR %b: slot %0d valid %b forward %b, expected %b", monitor, i, script_valid[i],
+                         script_forward[i], expected));
+      end
+    end
+
+    // METERING INACTIVE WITH MONITOR SET
+    // Nothing is charged or refilled, so every meter keeps the reset word and every counter stays 0.
+    monitor_pass(32'h3C, meters);
+    for (int i = 0; i < script_size; i++) begin
+      if (script_forward[i] !== script_valid[i])
+        fail($sformatf("inactive: slot %0d valid %b forward %b", i, script_valid[i], script_forward[i]));
+    end
+    foreach (outcome[i]) begin
+      if (outcome[i] !== 32'(i == 13))
+        fail($sformatf("inactive: word %0d reads %08h", i, outcome[i]));
+    end
+  endtask
+
+  task automatic monitor_core_reset();
+    int          held;
+    logic [3:0]  monitor;
+
+    // MONITOR ACROSS A CORE RESET
+    // Traffic runs on into the reset, and the bits must be 0 afterwards in the decision as well.
+    write_still_profile(PROFILES - 1);
+    held = $urandom_range(0, 1023);
+    for (int round = 0; round < 2; round++) begin
+      monitor = (round == 0) ? 4'hF : 4'($urandom_range(1, 14));
+      wait_init();
+      write_meter(held, -3000, -30, PROFILES - 1, 1'b1, 1'b1);
+      write_register(CONTROL, 1 | 32'(monitor) << 2);
+      expect_register(CONTROL, 1 | 32'(monitor) << 2);
+      steady_script(24, held);
+      play_script();
+      expect_monitored(monitor, "before the core reset");
+      steady_script(80, held);
+      fork
+        play_script();
+        begin
+          wait_cycles(20);
+          pulse_core_reset(core_reset_cycles);
+        end
+      join
+      expect_register(CONTROL, 0);
+      wait_init();
+      write_meter(held, -3000, -30, PROFILES - 1, 1'b1, 1'b1);
+      write_register(CONTROL, 1);
+      steady_script(24, held);
+      play_script();
+      expect_monitored(4'h0, "after the core reset");
+    end
+    write_register(CONTROL, 3);
+  endtask
+
+  task automatic monitor_port_reset();
+    int          held;
+    logic [3:0]  monitor;
+    logic [31:0] data;
+
+    // MONITOR ACROSS A REGISTER PORT RESET
+    // The decision keeps the bits while the port is in reset, and CONTROL still holds them after it.
+    write_still_profile(PROFILES - 1);
+    held = $urandom_range(0, 1023);
+    write_meter(held, -3000, -30, PROFILES - 1, 1'b1, 1'b1);
+    for (int round = 0; round < 2; round++) begin
+      monitor = (round == 0) ? 4'hF : 4'($urandom_range(1, 14));
+      write_register(CONTROL, 1 | 32'(monitor) << 2);
+      steady_script(int'($ceil(real'(port_reset_cycles) * reg_period_ns / period_ns)) + 40, held);
+      fork
+        play_script();
+        pulse_port_reset(port_reset_cycles);
+      join
+      expect_monitored(monitor, "through a port reset");
+      port_mark = -1.0;
+      expect_register(CONTROL, 1 | 32'(monitor) << 2);
+    end
+
+    // PORT RESET DURING A MONITOR WRITE
+    for (int delay = 0; delay < 40; delay += 5) begin
+      port_reset_during(1'b1, CONTROL, 1 | $urandom_range(0, 15) << 2, delay, 1'b0);
+      read_register(CONTROL, data);
+      steady_script(12, held);
+      play_script();
+      expect_monitored(data[5:2], "after a port reset during a write");
+    end
+    write_register(CONTROL, 3);
+  endtask
+
+  task automatic monitor_random();
+    int stop;
+
+    // RANDOM TRAFFIC WITH MONITOR WRITES
+    stop = clock_count + 4000;
+    while (clock_count < stop) begin
+      case ($urandom_range(0, 7))
+        0: begin
+          traffic = traffic_t'($urandom_range(TRAFFIC_IDLE, TRAFFIC_AGGREGATE));
+          density = $urandom_range(1, 16);
+          storm_class = $urandom_range(0, 3);
+          aggregate_a = pool[$urandom_range(0, pool.size() - 1)];
+          aggregate_b = pool[$urandom_range(0, pool.size() - 1)];
+          aggregate_pattern = $urandom_range(0, 4);
+          aggregate_length = $urandom_range(0, 1) ? 0 : $urandom_range(0, 16383);
+        end
+        1, 2: write_register(CONTROL, $urandom_range(0, 15) << 2 | $urandom_range(0, 1) << 1
+                                      | ($urandom_range(0, 5) != 0));
+        3: wait_cycles($urandom_range(1, 200));
+        default: random_register_operation();
+      endcase
+    end
+    traffic = TRAFFIC_IDLE;
+    wait_quiet();
+  endtask
+
   // MAIN
   // Each test has its own process, which keeps the simulator's generated code small.
   string test_names [11] = '{"workload", "refill", "storm", "registers", "ecc", "events", "bypass",
@@ -2469,15 +2991,15 @@
 
   initial if (chosen("workload")) begin test_workload(); end_test(); end
   initial if (chosen("refill")) begin test_refill(); end_test(); end
-  initial if (chosen("storm")) begin test_storm(); end_test(); end
-  initial if (chosen("registers")) begin test_registers(); end_test(); end
+  initial if (chosen("storm")) begin test_storm(); monitor_pipes(); monitor_compare(); end_test(); end
+  initial if (chosen("registers")) begin test_registers(); monitor_registers(); end_test(); end
   initial if (chosen("ecc")) begin test_ecc(); end_test(); end
   initial if (chosen("events")) begin test_events(); end_test(); end
   initial if (chosen("bypass")) begin test_bypass(); end_test(); end
-  initial if (chosen("reset_core")) begin test_reset_core(); end_test(); end
-  initial if (chosen("reset_port")) begin test_reset_port(); end_test(); end
+  initial if (chosen("reset_core")) begin test_reset_core(); monitor_core_reset(); end_test(); end
+  initial if (chosen("reset_port")) begin test_reset_port(); monitor_port_reset(); end_test(); end
   initial if (chosen("reset_both")) begin test_reset_both(); end_test(); end
-  initial if (chosen("random")) begin test_random(); end_test(); end
+  initial if (chosen("random")) begin test_random(); monitor_random(); end_test(); end
 
   // WATCHDOG
   initial begin
diff -ru a/tb/sc_model.sv b/tb/sc_model.sv
--- a/tb/sc_model.sv
+++ b/tb/sc_model.sv
@@ -80,6 +80,7 @@
   logic         init_done;
   logic         enable;
   logic         irq_enable;
+  logic [3:0]   monitor;
   logic         active;
   logic [9:0]   sweep;
   logic [7:0]   pass;
@@ -232,7 +233,7 @@
     value = '0;
     case (address)
       ADDR_ID:             value = {24'h534301, 8'(PROFILES)};
-      ADDR_CONTROL:        value = {30'b0, irq_enable, enable};
+      ADDR_CONTROL:        value = {26'b0, monitor, irq_enable, enable};
       ADDR_STATUS:         value = {16'b0, 8'(event_count), 6'b0, enable & init_done, init_done};
       ADDR_EVENT:          value = (event_count != 0) ? event_slot[read_slot] : '0;
       ADDR_LOST_EVENTS:    value = lost_events;
@@ -360,6 +361,7 @@
     init_done = 1'b0;
     enable = 1'b0;
     irq_enable = 1'b0;
+    monitor = '0;
     sweep = '0;
     pass = '0;
     s1_valid = '0;
@@ -487,7 +489,7 @@
     // DECISION LOOKUP
     for (int p = 0; p < 4; p++) begin
       next_suppressed[p] = slice[s1_meter[p]];
-      next_forward[p] = s2_valid[p] & !(active & s2_suppressed[p]);
+      next_forward[p] = s2_valid[p] & !(active & s2_suppressed[p] & !monitor[p]);
       next_charge[p] = s2_valid[p] & active & !s2_suppressed[p];
     end
 
@@ -695,6 +697,7 @@
         ADDR_CONTROL: begin
           enable = wdata[0];
           irq_enable = wdata[1];
+          monitor = wdata[5:2];
         end
         ADDR_ECC_INJECT: begin
           inject_bit_a = wdata[5:0];

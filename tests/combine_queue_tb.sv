// Bank queue check of the combining stage: fresh arrivals at every fill level of every queue.
`timescale 1ns / 1ps

module combine_queue_tb;
  import sc_pkg::*;

  localparam int RESET_CYCLES    = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int REPORTED        = 10;   // mismatches printed in full

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   scan_en = 1'b0;
  logic [PIPES-1:0]       charge_valid = '0;
  logic [39:0]            charge_meter = '0;
  logic [55:0]            charge_length = '0;
  logic [BANKS-1:0]       queue_take = '0;

  logic [BANKS-1:0]       queue_valid;
  logic [BANKS-1:0][6:0]  queue_entry;
  logic [BANKS-1:0][5:0]  queue_packets;
  logic [BANKS-1:0][19:0] queue_bytes;
  logic [BANKS-1:0][2:0]  drop_increment;

  always #0.5 clk = ~clk;

  sc_combine dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .charge_valid   (charge_valid),
    .charge_meter   (charge_meter),
    .charge_length  (charge_length),
    .queue_take     (queue_take),
    .queue_valid    (queue_valid),
    .queue_entry    (queue_entry),
    .queue_packets  (queue_packets),
    .queue_bytes    (queue_bytes),
    .drop_increment (drop_increment)
  );

  // REFERENCE MODEL
  // Entries in arrival order, pipe order within a cycle. The stimulus never
  // sends an entry that its queue already holds, so the model has no joins.
  typedef struct packed {
    logic [6:0]  entry;
    logic [5:0]  packets;
    logic [19:0] bytes;
  } slot_t;

  slot_t queue   [BANKS][$];
  slot_t pending [BANKS][$];   // merged charges of the last cycle

  int cycles = 0;
  int mismatches = 0;
  int placed = 0;
  int taken = 0;
  int drops = 0;

  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= REPORTED) begin
      $error("cycle %0d: %s", cycles, text);
    end
  endtask

  // Outputs are read at the rising edge, before any register loads (gated
  // ones included), and compared with the model before it steps.
  always @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        queue[b].delete();
        pending[b].delete();
      end
    end else begin
      cycles++;

      // Compare and update
      for (int b = 0; b < BANKS; b++) begin
        int size;
        int dropped;

        size = queue[b].size();
        dropped = 0;
        for (int rank = 0; rank < pending[b].size(); rank++) begin
          if (size + rank >= QUEUE_DEPTH) begin
            dropped++;
          end
        end
        drops += dropped;

        if (drop_increment[b] !== 3'(dropped)) begin
          mismatch($sformatf("queue %0d: drop_increment %0d, expected %0d", b, drop_increment[b], dropped));
        end
        if (queue_valid[b] !== (size != 0)) begin
          mismatch($sformatf("queue %0d: queue_valid %b, expected %0d entries", b, queue_valid[b], size));
        end else if (size != 0 && {queue_entry[b], queue_packets[b], queue_bytes[b]} !== queue[b][0]) begin
          mismatch($sformatf("queue %0d head: entry %0d packets %0d bytes %0d, expected entry %0d packets %0d bytes %0d",
                             b, queue_entry[b], queue_packets[b], queue_bytes[b],
                             queue[b][0].entry, queue[b][0].packets, queue[b][0].bytes));
        end

        if (queue_take[b] && size != 0) begin
          void'(queue[b].pop_front());
          taken++;
        end
        for (int rank = 0; rank < pending[b].size(); rank++) begin
          if (size + rank < QUEUE_DEPTH) begin
            for (int i = 0; i < queue[b].size(); i++) begin
              if (queue[b][i].entry == pending[b][rank].entry) begin
                $fatal(1, "stimulus sent entry %0d to queue %0d, which holds it", pending[b][rank].entry, b);
              end
            end
            queue[b].push_back(pending[b][rank]);
            placed++;
          end
        end
        pending[b].delete();
      end

      // Merge this cycle's charges
      for (int p = 0; p < PIPES; p++) begin
        logic [9:0] meter;
        bit         leads;
        slot_t      arrival;

        meter = charge_meter[p*10 +: 10];
        leads = charge_valid[p];
        for (int q = 0; q < p; q++) begin
          if (charge_valid[q] && charge_meter[q*10 +: 10] == meter) begin
            leads = 1'b0;
          end
        end
        if (leads) begin
          arrival = '{entry: meter[9:3], packets: '0, bytes: '0};
          for (int q = p; q < PIPES; q++) begin
            if (charge_valid[q] && charge_meter[q*10 +: 10] == meter) begin
              arrival.packets += 6'd1;
              arrival.bytes   += 20'(charge_length[q*14 +: 14]);
            end
          end
          pending[bank_of(meter)].push_back(arrival);
        end
      end
    end
  end

  // STIMULUS
  // Idle pipes carry random meters and lengths, which the queues must ignore.
  task automatic idle_pipes();
    charge_valid  = '0;
    charge_meter  = {$urandom, $urandom};
    charge_length = {$urandom, $urandom};
  endtask

  task automatic charge(input int pipe, input logic [9:0] meter);
    charge_valid[pipe]           = 1'b1;
    charge_meter[pipe*10 +: 10]  = meter;
    charge_length[pipe*14 +: 14] = 14'($urandom);
  endtask

  // The queue is filled to level in cycles of one to four entries, and a
  // spare pipe may repeat a meter of its cycle to give an entry more
  // packets. Then the arrivals come on randomly chosen pipes, the next cycle
  // takes the head or not, and takes drain the queue.
  int cases = 0;

  task automatic run_case(input int bank, input int level, input int arrivals, input bit take_head);
    bit               used [ENTRIES];
    logic [6:0]       entries [$];
    int               filled;
    int               chunk;
    int               pipes [PIPES];
    logic [PIPES-1:0] chosen;
    int               next;

    while (entries.size() < level + arrivals) begin
      logic [6:0] entry;
      entry = 7'($urandom);
      if (!used[entry]) begin
        used[entry] = 1'b1;
        entries.push_back(entry);
      end
    end

    // Fill
    filled = 0;
    while (filled < level) begin
      chunk = $urandom_range(PIPES, 1);
      if (chunk > level - filled) begin
        chunk = level - filled;
      end
      @(negedge clk);
      idle_pipes();
      for (int p = 0; p < PIPES; p++) begin
        if (p < chunk) begin
          charge(p, meter_of(3'(bank), entries[filled + p]));
        end else if ($urandom_range(1)) begin
          charge(p, meter_of(3'(bank), entries[filled + $urandom_range(chunk - 1)]));
        end
      end
      filled += chunk;
    end

    // Arrivals
    for (int p = 0; p < PIPES; p++) begin
      pipes[p] = p;
    end
    pipes.shuffle();
    chosen = '0;
    for (int k = 0; k < arrivals; k++) begin
      chosen[pipes[k]] = 1'b1;
    end
    @(negedge clk);
    idle_pipes();
    next = level;
    for (int p = 0; p < PIPES; p++) begin
      if (chosen[p]) begin
        charge(p, meter_of(3'(bank), entries[next]));
        next++;
      end
    end

    // Take with the arrivals
    @(negedge clk);
    idle_pipes();
    queue_take[bank] = take_head;

    // Drain
    @(negedge clk);
    while (queue[bank].size() != 0) begin
      queue_take[bank] = 1'b1;
      @(negedge clk);
    end
    queue_take = '0;
    cases++;
  endtask

  initial begin
    idle_pipes();
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int level = 0; level <= QUEUE_DEPTH; level++) begin
        for (int arrivals = 1; arrivals <= PIPES; arrivals++) begin
          run_case(bank, level, arrivals, 1'b0);
          run_case(bank, level, arrivals, 1'b1);
        end
      end
    end

    repeat (2) @(negedge clk);
    finish_check();
  end

  // RESULT
  task automatic finish_check();
    int left;
    left = 0;
    for (int b = 0; b < BANKS; b++) begin
      left += queue[b].size();
    end
    $display("cases %0d  cycles %0d  entries placed %0d  taken %0d  dropped %0d  mismatches %0d",
             cases, cycles, placed, taken, drops, mismatches);
    if (mismatches != 0 || left != 0 || placed != taken || taken == 0 || drops == 0) begin
      $error("%0d mismatches, %0d of %0d placed entries taken, %0d dropped", mismatches, taken, placed, drops);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_CYCLES * 1.0);
    $error("watchdog: the check did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

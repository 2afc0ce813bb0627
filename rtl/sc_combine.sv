// Combining stage: same-meter merge and the coalescing bank queues.
module sc_combine
  import sc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [PIPES-1:0]       charge_valid,
  input  logic [39:0]            charge_meter,
  input  logic [55:0]            charge_length,

  input  logic [BANKS-1:0]       queue_take,
  output logic [BANKS-1:0]       queue_valid,
  output logic [BANKS-1:0][6:0]  queue_entry,
  output logic [BANKS-1:0][5:0]  queue_packets,
  output logic [BANKS-1:0][19:0] queue_bytes,
  output logic [BANKS-1:0][2:0]  drop_increment
);

  // MERGE
  logic [PIPES-1:0][9:0]             meter;
  logic [PIPES-1:0][13:0]            length;
  logic [PIPES-1:0][PIPES-1:0]       same;           // charged pipes p < q share a meter
  logic [PIPES-1:0]                  leader;
  logic [PIPES-1:0][2:0]             merged_packets;
  logic [PIPES-1:0][15:0]            merged_bytes;
  logic [PIPES-1:0][BANKS-1:0]       bank_select;

  assign meter  = charge_meter;
  assign length = charge_length;

  always_comb begin
    same = '0;
    for (int p = 0; p < PIPES; p++) begin
      for (int q = p + 1; q < PIPES; q++) begin
        same[p][q] = charge_valid[p] & charge_valid[q] & (meter[p] == meter[q]);
      end
    end
  end

  // A pipe leads when no lower charged pipe has its meter, and then
  // collects every higher pipe that does.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      leader[p]         = charge_valid[p];
      merged_packets[p] = 3'd1;
      merged_bytes[p]   = 16'(length[p]);
      for (int q = 0; q < p; q++) begin
        leader[p] = leader[p] & ~same[q][p];
      end
      for (int q = p + 1; q < PIPES; q++) begin
        merged_packets[p] = merged_packets[p] + 3'(same[p][q]);
        merged_bytes[p]   = merged_bytes[p] + (same[p][q] ? 16'(length[q]) : 16'd0);
      end
      bank_select[p] = BANKS'(1) << bank_of(meter[p]);
    end
  end

  // UPDATE REGISTERS
  logic [PIPES-1:0][6:0] update_entry_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      update_entry_q[p] <= meter[p][9:3];
    end
  end

  // Entries are compared with the next arrivals one cycle ahead, so that
  // the joins start from registered match bits.
  logic [PIPES-1:0][PIPES-1:0] update_match;   // update q has the entry of charge p

  always_comb begin
    for (int q = 0; q < PIPES; q++) begin
      for (int p = 0; p < PIPES; p++) begin
        update_match[q][p] = update_entry_q[q] == meter[p][9:3];
      end
    end
  end

  // BANK QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [PIPES-1:0]                   arrive_q;
    logic [PIPES-1:0][2:0]              update_packets_q;
    logic [PIPES-1:0][15:0]             update_bytes_q;

    logic [QUEUE_DEPTH-1:0]             slot_valid_q;
    logic [QUEUE_DEPTH-1:0]             slot_latest_q;   // youngest slot of its entry
    logic [QUEUE_DEPTH-1:0][6:0]        slot_entry_q;
    logic [QUEUE_DEPTH-1:0][5:0]        slot_packets_q;
    logic [QUEUE_DEPTH-1:0][19:0]       slot_bytes_q;
    logic [QUEUE_DEPTH-1:0][PIPES-1:0]  slot_match_q;    // slot has the entry of update p

    // Arrivals
    always_ff @(posedge clk) begin
      if (rst) begin
        arrive_q <= '0;
      end else begin
        for (int p = 0; p < PIPES; p++) begin
          arrive_q[p] <= leader[p] & bank_select[p][b];
        end
      end
    end

    // The update counts are registered per bank so that the join adders do
    // not wait for a broadcast across the queue row. These copies must
    // survive synthesis. Each pipe's copy is read only while its arrival bit
    // is set, so it is clocked only when that bit is loaded with 1.
    for (genvar p = 0; p < PIPES; p++) begin : g_update
      logic update_clk;

      sc_clock_gate u_gate (
        .clk         (clk),
        .enable      (leader[p] & bank_select[p][b]),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
      );

      always_ff @(posedge update_clk) begin
        update_packets_q[p] <= merged_packets[p];
        update_bytes_q[p]   <= merged_bytes[p];
      end
    end

    // Joins
    logic                               take;
    logic [QUEUE_DEPTH-1:0][PIPES-1:0]  hit;
    logic [QUEUE_DEPTH-1:0][2:0]        addend_packets;
    logic [QUEUE_DEPTH-1:0][15:0]       addend_bytes;
    logic [QUEUE_DEPTH-1:0][6:0]        packet_sum;
    logic [QUEUE_DEPTH-1:0][19:0]       byte_sum;
    logic [QUEUE_DEPTH-1:0]             fits;
    logic [QUEUE_DEPTH-1:0][5:0]        kept_packets;
    logic [QUEUE_DEPTH-1:0][19:0]       kept_bytes;
    logic [PIPES-1:0]                   joined;
    logic [PIPES-1:0]                   fresh;           // needs a new entry

    assign take = queue_take[b] & slot_valid_q[0];

    // Only the packet sum is checked. An entry holds at most 63 packets of
    // at most 16,383 bytes, so its byte sum stays below 2^20 whenever the
    // packet sum fits.
    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        addend_packets[i] = '0;
        addend_bytes[i]   = '0;
        for (int p = 0; p < PIPES; p++) begin
          hit[i][p]         = arrive_q[p] & slot_valid_q[i] & slot_latest_q[i] & slot_match_q[i][p];
          addend_packets[i] = addend_packets[i] | ({3{hit[i][p]}} & update_packets_q[p]);
          addend_bytes[i]   = addend_bytes[i] | ({16{hit[i][p]}} & update_bytes_q[p]);
        end
        packet_sum[i]   = 7'(slot_packets_q[i]) + 7'(addend_packets[i]);
        byte_sum[i]     = slot_bytes_q[i] + 20'(addend_bytes[i]);
        fits[i]         = ~packet_sum[i][6];
        kept_packets[i] = fits[i] ? packet_sum[i][5:0] : slot_packets_q[i];
        kept_bytes[i]   = fits[i] ? byte_sum[i] : slot_bytes_q[i];
      end
    end

    // The head issued in this cycle takes no join.
    always_comb begin
      for (int p = 0; p < PIPES; p++) begin
        joined[p] = hit[0][p] & fits[0] & ~take;
        for (int i = 1; i < QUEUE_DEPTH; i++) begin
          joined[p] = joined[p] | (hit[i][p] & fits[i]);
        end
        fresh[p] = arrive_q[p] & ~joined[p];
      end
    end

    // Allocation
    // The queue is kept packed from the head, so the count is a thermometer
    // and the n-th fresh arrival lands at count - take + n.
    logic [PIPES-1:0][1:0]              rank;
    logic [PIPES-1:0]                   placed;
    logic [PIPES-1:0]                   dropped;
    logic [QUEUE_DEPTH:0]               count_is;
    logic [QUEUE_DEPTH-1:0][PIPES-1:0]  start;           // slot j is the r-th new slot
    logic [QUEUE_DEPTH-1:0][PIPES-1:0]  place;           // slot j gets the update of pipe p

    always_comb begin
      for (int p = 0; p < PIPES; p++) begin
        rank[p] = '0;
        for (int q = 0; q < p; q++) begin
          rank[p] = rank[p] + 2'(fresh[q]);
        end
        placed[p]  = fresh[p] & ~slot_valid_q[QUEUE_DEPTH - 1 - int'(rank[p])];
        dropped[p] = fresh[p] & slot_valid_q[QUEUE_DEPTH - 1 - int'(rank[p])];
      end
    end

    always_comb begin
      count_is[0] = ~slot_valid_q[0];
      for (int k = 1; k < QUEUE_DEPTH; k++) begin
        count_is[k] = slot_valid_q[k-1] & ~slot_valid_q[k];
      end
      count_is[QUEUE_DEPTH] = slot_valid_q[QUEUE_DEPTH-1];
    end

    // With a take the last slot gets no new entry, because the removed head
    // still counts against the depth.
    always_comb begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        for (int r = 0; r < PIPES; r++) begin
          if (r > j) begin
            start[j][r] = 1'b0;
          end else if (take) begin
            start[j][r] = (j < QUEUE_DEPTH - 1) & count_is[j-r+1];
          end else begin
            start[j][r] = count_is[j-r];
          end
        end
      end
    end

    always_comb begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        for (int p = 0; p < PIPES; p++) begin
          place[j][p] = fresh[p] & start[j][rank[p]];
        end
      end
    end

    // Slot update
    logic [QUEUE_DEPTH-1:0] superseded;   // hit by an update that took a new slot

    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        superseded[i] = |(hit[i] & placed);
      end
    end

    // On a take every slot loads from the one behind it. The last slot then
    // loads its own stale data, which its cleared valid bit hides.
    logic [QUEUE_DEPTH-1:0]             occupied;        // an old entry lands in slot j
    logic [QUEUE_DEPTH-1:0]             moved_latest;
    logic [QUEUE_DEPTH-1:0][6:0]        moved_entry;
    logic [QUEUE_DEPTH-1:0][5:0]        moved_packets;
    logic [QUEUE_DEPTH-1:0][19:0]       moved_bytes;
    logic [QUEUE_DEPTH-1:0][PIPES-1:0]  moved_match;

    always_comb begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (take && j < QUEUE_DEPTH - 1) begin
          occupied[j]      = slot_valid_q[j+1];
          moved_latest[j]  = slot_latest_q[j+1] & ~superseded[j+1];
          moved_entry[j]   = slot_entry_q[j+1];
          moved_packets[j] = kept_packets[j+1];
          moved_bytes[j]   = kept_bytes[j+1];
        end else begin
          occupied[j]      = slot_valid_q[j] & ~take;
          moved_latest[j]  = slot_latest_q[j] & ~superseded[j];
          moved_entry[j]   = slot_entry_q[j];
          moved_packets[j] = kept_packets[j];
          moved_bytes[j]   = kept_bytes[j];
        end
        for (int p = 0; p < PIPES; p++) begin
          moved_match[j][p] = moved_entry[j] == meter[p][9:3];
        end
      end
    end

    // New entries
    logic [QUEUE_DEPTH-1:0][6:0]        new_entry;
    logic [QUEUE_DEPTH-1:0][2:0]        new_packets;
    logic [QUEUE_DEPTH-1:0][15:0]       new_bytes;
    logic [QUEUE_DEPTH-1:0][PIPES-1:0]  new_match;

    always_comb begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        new_entry[j]   = '0;
        new_packets[j] = '0;
        new_bytes[j]   = '0;
        new_match[j]   = '0;
        for (int p = 0; p < PIPES; p++) begin
          new_entry[j]   = new_entry[j] | ({7{place[j][p]}} & update_entry_q[p]);
          new_packets[j] = new_packets[j] | ({3{place[j][p]}} & update_packets_q[p]);
          new_bytes[j]   = new_bytes[j] | ({16{place[j][p]}} & update_bytes_q[p]);
          new_match[j]   = new_match[j] | ({PIPES{place[j][p]}} & update_match[p]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid_q <= '0;
      end else begin
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
          slot_valid_q[j] <= occupied[j] | (|place[j]);
        end
      end
    end

    // SLOT CLOCK GATES
    // A slot's fields are read only while it is valid, so an empty slot is
    // clocked only when it may be filled. With count c and n arrivals, new
    // entries land in slots below c + n, and slot j - n is valid exactly when
    // c > j - n. The enable is taken from registers alone and covers every
    // placement, joins and takes included.
    logic [2:0]             arrivals;
    logic [PIPES:1]         arrivals_at_least;
    logic [QUEUE_DEPTH+PIPES-1:0] valid_below;   // slot_valid_q above PIPES ones

    always_comb begin
      arrivals = '0;
      for (int p = 0; p < PIPES; p++) begin
        arrivals = arrivals + 3'(arrive_q[p]);
      end
      for (int n = 1; n <= PIPES; n++) begin
        arrivals_at_least[n] = arrivals >= 3'(n);
      end
    end

    assign valid_below = {slot_valid_q, {PIPES{1'b1}}};

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_slot
      logic slot_enable;
      logic slot_clk;

      always_comb begin
        slot_enable = slot_valid_q[j];
        for (int n = 1; n <= PIPES; n++) begin
          slot_enable = slot_enable | (arrivals_at_least[n] & valid_below[j-n+PIPES]);
        end
      end

      sc_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_latest_q[j]  <= occupied[j] ? moved_latest[j] : 1'b1;
        slot_entry_q[j]   <= occupied[j] ? moved_entry[j] : new_entry[j];
        slot_packets_q[j] <= occupied[j] ? moved_packets[j] : 6'(new_packets[j]);
        slot_bytes_q[j]   <= occupied[j] ? moved_bytes[j] : 20'(new_bytes[j]);
        slot_match_q[j]   <= occupied[j] ? moved_match[j] : new_match[j];
      end
    end

    // Head and drops
    always_comb begin
      drop_increment[b] = '0;
      for (int p = 0; p < PIPES; p++) begin
        drop_increment[b] = drop_increment[b] + 3'(dropped[p]);
      end
    end

    assign queue_valid[b]   = slot_valid_q[0];
    assign queue_entry[b]   = slot_entry_q[0];
    assign queue_packets[b] = slot_packets_q[0];
    assign queue_bytes[b]   = slot_bytes_q[0];
  end

endmodule

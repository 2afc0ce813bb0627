// Storm control array: decision, combining, eight meter banks, sweeper, events and register port.
module saurashtra_sc
  import sc_pkg::*;
#(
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,     // stitched by the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // CORE RESET
  logic reset_sync_q;
  logic rst;

  sc_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_q)
  );

  assign rst = ~reset_sync_q;

  assign scan_out = '0;

  // INTERCONNECT
  logic                        active;
  logic [PIPES-1:0]            monitor;
  logic                        init_done;
  logic [BANKS-1:0]            bank_init_done;

  logic [BANKS-1:0]            slice_write;
  logic [BANKS-1:0][6:0]       slice_entry;
  logic [BANKS-1:0]            slice_value;

  logic [PIPES-1:0]            charge_valid;
  logic [39:0]                 charge_meter;
  logic [55:0]                 charge_length;

  logic [BANKS-1:0]            queue_take;
  logic [BANKS-1:0]            queue_valid;
  logic [BANKS-1:0][6:0]       queue_entry;
  logic [BANKS-1:0][5:0]       queue_packets;
  logic [BANKS-1:0][19:0]      queue_bytes;
  logic [BANKS-1:0][2:0]       drop_increment;

  logic [BANKS-1:0]            refill_valid;
  logic [6:0]                  refill_entry;
  logic [7:0]                  refill_pass;

  logic [BANKS-1:0]            access_valid;
  logic                        access_write;
  logic [6:0]                  access_entry;
  logic [DATA_BITS-1:0]        access_data;
  logic [BANKS-1:0]            access_take;
  logic [BANKS-1:0]            access_done;
  logic [BANKS-1:0][DATA_BITS-1:0] access_result;

  logic [BANKS-1:0]            profile_request;
  logic [BANKS-1:0][4:0]       profile_index;
  logic [PROFILE_BITS-1:0]     profile_data;
  logic                        range_error;
  logic                        profile_write;
  logic [4:0]                  profile_select;
  logic [2:0]                  profile_field;
  logic [23:0]                 profile_wdata;
  logic [4:0]                  profile_read_select;
  logic [2:0]                  profile_read_field;
  logic [23:0]                 profile_rdata;

  logic [BANKS-1:0]            event_valid;
  logic [BANKS-1:0][31:0]      event_data;
  logic [3:0]                  lost_increment;
  logic                        event_read;
  logic [31:0]                 event_rdata;
  logic [7:0]                  event_count;

  logic [BANKS-1:0]            ecc_corrected;
  logic [BANKS-1:0]            ecc_uncorrectable;
  logic [BANKS-1:0][9:0]       ecc_meter;
  logic [BANKS-1:0]            inject_armed;
  logic [WORD_BITS-1:0]        inject_mask;
  logic [BANKS-1:0]            inject_taken;

  logic                        request_level;
  logic [11:0]                 hold_address;
  logic                        hold_write;
  logic [31:0]                 hold_wdata;
  logic                        acknowledge_level;
  logic [31:0]                 read_data;
  logic                        irq_level;

  assign init_done = &bank_init_done;

  // DECISION AND COMBINING
  sc_decide u_decide (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_meter    (desc_meter),
    .desc_length   (desc_length),
    .active        (active),
    .monitor       (monitor),
    .slice_write   (slice_write),
    .slice_entry   (slice_entry),
    .slice_value   (slice_value),
    .dec_forward   (dec_forward),
    .charge_valid  (charge_valid),
    .charge_meter  (charge_meter),
    .charge_length (charge_length)
  );

  sc_combine u_combine (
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

  // METER BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sc_bank #(
      .BANK (b)
    ) u_bank (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .init_done         (bank_init_done[b]),
      .refill_valid      (refill_valid[b]),
      .refill_entry      (refill_entry),
      .refill_pass       (refill_pass),
      .queue_valid       (queue_valid[b]),
      .queue_entry       (queue_entry[b]),
      .queue_packets     (queue_packets[b]),
      .queue_bytes       (queue_bytes[b]),
      .queue_take        (queue_take[b]),
      .access_valid      (access_valid[b]),
      .access_write      (access_write),
      .access_entry      (access_entry),
      .access_data       (access_data),
      .access_take       (access_take[b]),
      .access_done       (access_done[b]),
      .access_result     (access_result[b]),
      .profile_request   (profile_request[b]),
      .profile_index     (profile_index[b]),
      .profile_data      (profile_data),
      .slice_write       (slice_write[b]),
      .slice_entry       (slice_entry[b]),
      .slice_value       (slice_value[b]),
      .event_valid       (event_valid[b]),
      .event_data        (event_data[b]),
      .ecc_corrected     (ecc_corrected[b]),
      .ecc_uncorrectable (ecc_uncorrectable[b]),
      .ecc_meter         (ecc_meter[b]),
      .inject_armed      (inject_armed[b]),
      .inject_mask       (inject_mask),
      .inject_taken      (inject_taken[b])
    );
  end

  // SWEEPER AND PROFILES
  sc_sweep #(
    .PROFILES (PROFILES)
  ) u_sweep (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .active              (active),
    .refill_valid        (refill_valid),
    .refill_entry        (refill_entry),
    .refill_pass         (refill_pass),
    .profile_request     (profile_request),
    .profile_index       (profile_index),
    .profile_data        (profile_data),
    .range_error         (range_error),
    .profile_write       (profile_write),
    .profile_select      (profile_select),
    .profile_field       (profile_field),
    .profile_wdata       (profile_wdata),
    .profile_read_select (profile_read_select),
    .profile_read_field  (profile_read_field),
    .profile_rdata       (profile_rdata)
  );

  // EVENT QUEUE
  sc_events u_events (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .lost_increment (lost_increment),
    .event_read     (event_read),
    .event_rdata    (event_rdata),
    .event_count    (event_count)
  );

  // REGISTER BLOCK
  sc_regs #(
    .PROFILES (PROFILES)
  ) u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .request_level       (request_level),
    .hold_address        (hold_address),
    .hold_write          (hold_write),
    .hold_wdata          (hold_wdata),
    .acknowledge_level   (acknowledge_level),
    .read_data           (read_data),
    .irq_level           (irq_level),
    .init_done           (init_done),
    .active              (active),
    .monitor             (monitor),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_entry        (access_entry),
    .access_data         (access_data),
    .access_take         (access_take),
    .access_done         (access_done),
    .access_result       (access_result),
    .drop_increment      (drop_increment),
    .lost_increment      (lost_increment),
    .range_error         (range_error),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ecc_meter           (ecc_meter),
    .inject_armed        (inject_armed),
    .inject_mask         (inject_mask),
    .inject_taken        (inject_taken),
    .profile_write       (profile_write),
    .profile_select      (profile_select),
    .profile_field       (profile_field),
    .profile_wdata       (profile_wdata),
    .profile_read_select (profile_read_select),
    .profile_read_field  (profile_read_field),
    .profile_rdata       (profile_rdata),
    .event_read          (event_read),
    .event_rdata         (event_rdata),
    .event_count         (event_count)
  );

  // REGISTER PORT
  sc_reg_bridge u_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .event_irq         (event_irq),
    .request_level     (request_level),
    .hold_address      (hold_address),
    .hold_write        (hold_write),
    .hold_wdata        (hold_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .irq_level         (irq_level)
  );

  // HEADER PASS-THROUGH
  sc_hdr_pass u_hdr (
    .clk     (clk),
    .hdr_in  (hdr_in),
    .hdr_out (hdr_out)
  );

endmodule

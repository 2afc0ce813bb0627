// Shared sizes, meter word layout and bank mapping.
package sc_pkg;

  // SIZES
  localparam int METERS      = 1024;
  localparam int BANKS       = 8;
  localparam int ENTRIES     = 128;
  localparam int PIPES       = 4;
  localparam int QUEUE_DEPTH = 8;

  localparam int DATA_BITS    = 57;
  localparam int WORD_BITS    = 64;
  localparam int EVENT_BITS   = 32;
  localparam int PROFILE_BITS = 132;

  // METER WORD FIELDS
  localparam int BYTES_LSB       = 0;
  localparam int BYTES_MSB       = 26;
  localparam int PACKETS_LSB     = 27;
  localparam int PACKETS_MSB     = 49;
  localparam int PROFILE_LSB     = 50;
  localparam int PROFILE_MSB     = 54;
  localparam int BYTE_SUPP       = 55;
  localparam int PACKET_SUPP     = 56;

  // PROFILE VECTOR FIELDS
  localparam int BYTE_RATE_LSB     = 0;
  localparam int BYTE_BURST_LSB    = 24;
  localparam int BYTE_RESUME_LSB   = 48;
  localparam int PACKET_RATE_LSB   = 72;
  localparam int PACKET_BURST_LSB  = 92;
  localparam int PACKET_RESUME_LSB = 112;

  // BANK MAPPING
  // The meter's top bit only selects the entry, not the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] bank_of(input logic [9:0] meter);
    return meter[2:0] ^ meter[5:3] ^ meter[8:6];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [9:0] meter_of(input logic [2:0] bank, input logic [6:0] entry);
    return {entry, bank ^ entry[2:0] ^ entry[5:3]};
  endfunction

endpackage

Saurashtra-SC interface
=======================

This note gives what is seen at the ports and in the registers of
``saurashtra_sc``. Cycle numbering, the pipelines and the resets are defined
in *Saurashtra-SC specification*.

The block comes in two grades from one RTL, the product with ``clk`` at
1.0 GHz and a speed grade at 1.2 GHz. Both have the same ports, registers
and behaviour in cycles, and the same pipe, bus and register port budgets
in picoseconds.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock and budget
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - 1.0 ns, 0.833 ns in the speed grade
     - N
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - N
     - core reset, active low
   * - ``desc_valid``
     - in
     - 4
     - clk, 400 ps input
     - N
     - bit p is pipe p
   * - ``desc_meter``
     - in
     - 40
     - clk, 400 ps input
     - N
     - pipe p at [10p+9:10p]
   * - ``desc_length``
     - in
     - 56
     - clk, 400 ps input
     - N
     - pipe p at [14p+13:14p], bytes
   * - ``dec_forward``
     - out
     - 4
     - clk, 450 ps output
     - N
     - 1 forwards, 0 suppresses
   * - ``hdr_in``
     - in
     - 576
     - clk, 500 ps input
     - W
     - header-metadata bus in
   * - ``hdr_out``
     - out
     - 576
     - clk, 500 ps output
     - E
     - header-metadata bus out
   * - ``reg_clk``
     - in
     - 1
     - 4.0 ns
     - S
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - S
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk, 1.6 ns input
     - S
     - request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - reg_clk, 1.6 ns input
     - S
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk, 1.6 ns input
     - S
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk, 1.6 ns input
     - S
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk, 1.6 ns output
     - S
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk, 1.6 ns output
     - S
     - read data with ``reg_ack``, else 0
   * - ``event_irq``
     - out
     - 1
     - reg_clk, 1.6 ns output
     - S
     - event queue not empty and enabled, level
   * - ``scan_en``
     - in
     - 1
     - shift
     - S
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - S
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - S
     - chain outputs

Budgets count from the mean clock arrival at the port registers. Minimum
input and output delays are 0. Every port is driven by
``BUFx2_ASAP7_75t_R`` and every output carries 5 fF. In scan shift mode
both clocks run at 10 ns and every port has 40% of the period. The
``scan_out`` ports are tied low in the RTL. The flow connects each chain's
last flop to its port through an AND with ``scan_en``, so ``scan_out`` is 0
in functional mode in the netlist too.

Descriptors and decisions
-------------------------

Each pipe sends at most one descriptor per cycle (``desc_valid[p]`` with
its meter and length) and gets ``dec_forward[p]`` exactly four cycles
later. There is no backpressure. An invalid slot gives 0 four cycles later.
A descriptor is forwarded unless metering is active, its meter was
suppressed and its pipe's MONITOR bit is 0. A descriptor is charged with
one packet and its length in bytes while metering is active and its meter
is not suppressed, whatever MONITOR says. The specification (Decision
stage, Monitor mode) gives the cycles in which each of these is read.

Header-metadata bus
-------------------

``hdr_out`` in cycle t+2 equals ``hdr_in`` in cycle t, for every bit.

Register port
-------------

The host raises ``reg_req`` with the address, write flag and data, and
holds all of them until it sees ``reg_ack`` high at a rising edge of
``reg_clk``. ``reg_ack`` is high for one cycle, and ``reg_rdata`` carries
the read data in that cycle and is 0 otherwise. One transfer is
outstanding at a time. The host may raise the next request in the cycle
after ``reg_ack``. The bridge takes it once the core has dropped its
acknowledge, four ``reg_clk`` edges after ``reg_ack`` while the core period
is under 1.33 ns. The clocks are asynchronous, so a transfer's length
depends on their phase. With ``reg_clk`` at 4.0 ns, ``reg_ack`` comes at
these rising edges after the take:

.. list-table::
   :header-rows: 1

   * - Core period
     - Register
     - Meter access
   * - 0.833 ns (speed grade)
     - third
     - fourth or fifth
   * - 1.0 ns (product)
     - third
     - fifth
   * - 1.25 ns
     - third or fourth
     - fifth or sixth

In the speed grade a host must therefore not count on a meter access
taking five cycles. The specification (Register access, Port timing) gives
the window for any pair of periods, with one more cycle for each
synchronizer that resolves late.

``reg_ack`` is 0 from the third rising edge of ``reg_clk`` after
``reg_rst_n`` falls until the register port reset ends. Before that edge it
can still rise once, for a transfer that the bridge completed before its
reset took effect (specification, Resets). The core acknowledges nothing
that it decodes in reset, but an acknowledge that it gave just before a
core reset can still reach ``reg_ack`` after ``rst_n`` falls.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore
writes. Writes to read-only registers are ignored, and a read of a field
not listed returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:8] 0x534301, [7:0] ``PROFILES``
   * - 0x001
     - CONTROL
     - RW
     - [0] metering enable, [1] interrupt enable, [5:2] MONITOR, one bit
       for each pipe
   * - 0x002
     - STATUS
     - RO
     - [0] initialization done, [1] metering active, [15:8] events queued
       (0 to 128)
   * - 0x003
     - EVENT
     - RO, read removes
     - oldest event, or 0 when the queue is empty
   * - 0x004
     - LOST_EVENTS
     - RO, write clears
     - events lost at a full bank buffer
   * - 0x005
     - PROFILE_RANGE
     - RO, write clears
     - refills whose profile index was ``PROFILES`` or more, not counting
       a refill that reads an uncorrectable word
   * - 0x006
     - ECC_CORRECTED
     - RO, write clears
     - SRAM reads with a corrected single-bit error
   * - 0x007
     - ECC_UNCORRECTABLE
     - RO, write clears
     - SRAM reads with a double-bit error
   * - 0x008
     - ECC_LAST_METER
     - RO, write clears
     - [31] valid, [9:0] meter of the last uncorrectable read
   * - 0x009
     - ECC_INJECT
     - RW
     - [5:0] bit A, [13:8] bit B, [16] flip both, [26:24] bank,
       [31] armed
   * - 0x010
     - METER_INDEX
     - RW
     - [9:0] meter
   * - 0x011
     - METER_BYTES
     - RW
     - byte credits, 27 bits, read sign-extended
   * - 0x012
     - METER_PACKETS
     - RW
     - packet credits, 23 bits, read sign-extended
   * - 0x013
     - METER_STATE
     - RW
     - [4:0] profile index, [8] byte suppressed, [9] packet suppressed
   * - 0x014
     - METER_COMMAND
     - WO, reads 0
     - 1 reads the meter into the meter registers, 2 writes them into the
       meter, other values do nothing
   * - 0x020 + b
     - DROP_COUNT b
     - RO, write clears
     - updates dropped at the full queue of bank b (b = 0 to 7)
   * - 0x100 + 8p + f
     - PROFILE p
     - RW
     - field f of profile p, for p below ``PROFILES``: 0 byte rate [23:0],
       1 byte burst [23:0], 2 byte resume [23:0], 3 packet rate [19:0],
       4 packet burst [19:0], 5 packet resume [19:0]; f = 6 and 7 read 0

All registers but the profiles are reset by the core reset. Counters are
32 bits wide and saturate. A profile field that was never written reads
an undefined value.

ECC_INJECT is armed by a write with bit 31 set. The next SRAM write of the
chosen bank, in a cycle after the decode cycle of that write, has codeword
bit A flipped, and bit B as well when bit 16 is set (with A equal to B only
one bit flips). Bit 31 clears at the end of the cycle of that write, so a
read decoded in that cycle returns it as 1 and a read decoded later as 0.
Codeword bits 56:0 are the data bits of the meter word and 63:57 the check
bits.

A meter access is a write of 1 or 2 to METER_COMMAND. It is acknowledged
when the bank operation completes, at most 136 cycles after its decode
cycle (the longest case is an access right after a core reset, which waits
for the initialization sweep).

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - One meter from several pipes in one cycle
     - All get the same decision, from the same slice flop. Their charges
       merge into one update with the sum of packets and bytes.
   * - One meter in consecutive cycles
     - Each descriptor sees the slice flop as it stood in its own lookup
       cycle. A charge reaches the slice flop at the earliest ten cycles
       after its descriptor's cycle, so a burst to a meter can pass its
       limit by the descriptors of those ten cycles.
   * - One bank entry in consecutive bank operations
     - Each operation acts on the result of the one before (bypass).
   * - A refill, an update and a register access on one entry
     - The bank takes one operation per cycle, in the order refill,
       register access, queue head. Each acts on the result of all earlier
       ones.
   * - An update that meets a waiting entry of its meter
     - It is added to the youngest such entry unless that entry is issued
       in the same cycle or a sum would overflow. Order of application is
       free, since charges add.
   * - A profile write against a refill using that profile
     - The refill uses the profile as it stands in its P1 cycle. The write
       applies from the cycle after its decode cycle.
   * - A meter write that changes the profile index before a refill
     - The refill uses the new index, at any distance.
   * - Several events in one cycle
     - The collector takes them in round-robin order of their banks, one
       or two per cycle. Events of one bank keep their order.
   * - An event written into the word being read or prefetched
     - The read returns the oldest event. No event is lost or returned
       twice.
   * - Event read on an empty queue
     - Returns 0 and changes nothing.
   * - A counter write and a count being added in the same cycle
     - The counter is cleared and then holds the counts added at that
       edge, which are those of the cycle before. A write to
       ECC_LAST_METER likewise keeps a meter loaded at that edge.
   * - A register access during the initialization sweep
     - A non-meter register is served at once. A meter access waits until
       the sweep has ended.
   * - An enable write during the initialization sweep
     - Metering becomes active when the sweep has ended.
   * - ECC injection and a write of the chosen bank in the same cycle as
       the arming write's decode cycle
     - That write is not affected. The next one is.
   * - A core reset during a transfer
     - The transfer is served again after the reset if the bridge still
       holds the request. Otherwise the bridge has taken the acknowledge
       and completed it.
   * - A register port reset during a transfer
     - The bridge drops the request and, from the third rising edge of
       ``reg_clk`` after ``reg_rst_n`` falls, gives no acknowledge for it,
       and issues nothing new until the core has dropped its acknowledge. A
       write that the core had decoded takes effect, and a read that it
       had decoded has its effect (an EVENT read removes its event). The
       host keeps ``reg_req`` low while ``reg_rst_n`` is low: a request
       still held when the reset ends is taken as a new transfer.

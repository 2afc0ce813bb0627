Saurashtra-SC specification
===========================

Saurashtra-SC meters broadcast and unknown-unicast traffic for the four
ingress pipes of a 2.4 Tb/s switch. It holds 1,024 meters (256 logical
ports times four storm classes), each with a byte bucket and a packet
bucket, and answers every descriptor with a forward or suppress bit at four
descriptors per cycle without backpressure. It also carries the 576-bit
header-metadata bus from the parsers to the packet buffer.

The block is one flat level, ``saurashtra_sc``, on ASAP7 with the reduced
cell list. The product runs the core clock ``clk`` at 1.0 GHz, and a speed
grade of the same RTL runs it at 1.2 GHz (833 ps). Both have a 250 MHz
register port (``reg_clk``) that is asynchronous to the core. Ports,
register map and the outcome of colliding requests are in *Saurashtra-SC
interface*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Decision
     - ``sc_decide``
     - input registers, 1,024 suppression flops in eight slices of 128,
       two-level lookup, output registers
   * - Combining
     - ``sc_combine``
     - same-meter merge, eight coalescing bank queues, drop counters
   * - Meter bank (8)
     - ``sc_bank``
     - 128x64 SRAM, read-modify-write pipeline, SECDED, bypass
   * - Sweeper and profiles
     - ``sc_sweep``
     - sweep and pass counters, ``PROFILES`` x 132-bit profile table,
       shared lookup
   * - Event queue
     - ``sc_events``
     - per-bank event buffers, collector, 64x64 SRAM, head copy
   * - Register block
     - ``sc_regs``
     - core-side registers, counters, read multiplexer, meter access
   * - Register bridge
     - ``sc_reg_bridge``
     - ``reg_clk`` side of the register port and the crossing
   * - Pass-through
     - ``sc_hdr_pass``
     - 576 entry and 576 exit flops

SRAMs, clock gates and synchronizers sit behind the wrappers
``sc_ram_128x64``, ``sc_ram_64x64``, ``sc_clock_gate`` and ``sc_sync``.

Cycle numbering
---------------

All core timing below is in ``clk`` cycles. A signal "in cycle x" is its
value between the rising edge that starts cycle x and the one that ends it.
A register "loaded at the end of x" shows its new value in cycle x+1.

Core cycle 0 is the first cycle after a core reset in which the reset
synchronizer output is high (see Resets). The cycle counter, the
initialization sweep and the event time stamps count from it.

Meters and banks
----------------

Meter ``m`` (10 bits) belongs to logical port ``m[9:2]`` and storm class
``m[1:0]``. It lives in bank ``b = m[2:0] ^ m[5:3] ^ m[8:6]`` at entry
``e = m[9:3]``. The map is one-to-one. The inverse is
``m = {e, b ^ e[2:0] ^ e[5:3]}``. A port's four classes land in four
banks, and one class of many ports spreads over all eight.

Meter word
~~~~~~~~~~

Each bank entry is a 64-bit codeword: 57 data bits and 7 check bits of a
Hsiao SECDED code.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 26:0
     - byte credits, two's complement
   * - 49:27
     - packet credits, two's complement
   * - 54:50
     - profile index
   * - 55
     - byte bucket suppressed
   * - 56
     - packet bucket suppressed
   * - 63:57
     - check bits

The reset word has every data bit 0 (profile 0, zero credits, both buckets
released), and its check bits are 0 as well. A meter is *suppressed* while
either of its buckets is.

Profiles
~~~~~~~~

The profile table holds ``PROFILES`` profiles (16 planned, 8 to 24
accepted; the block is built with 8, which ID[7:0] reads) in flops. Each
has six fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - byte rate
     - 24
     - bytes added per refill, 16 integer and 8 fraction bits
   * - byte burst
     - 24
     - upper bound of byte credits
   * - byte resume
     - 24
     - byte credits at which a suppressed byte bucket is released
   * - packet rate
     - 20
     - packets added per refill, 12 integer and 8 fraction bits
   * - packet burst
     - 20
     - upper bound of packet credits
   * - packet resume
     - 20
     - packet credits at which a suppressed packet bucket is released

A meter is refilled once every 1,024 cycles (Sweeper), so the traffic that a
rate field allows scales with the core clock:

.. list-table::
   :header-rows: 1

   * - Rate field value
     - At 1.0 GHz
     - At 1.2 GHz
   * - Byte rate, one integer unit
     - 7.8125 Mb/s
     - 9.375 Mb/s
   * - Byte rate, one fraction step (1/256)
     - 30.5 kb/s
     - 36.6 kb/s
   * - Byte rate, largest value (0xFFFFFF)
     - 512.0 Gb/s
     - 614.4 Gb/s
   * - Packet rate, one integer unit
     - 976,563 packets/s
     - 1,171,875 packets/s
   * - Packet rate, one fraction step (1/256)
     - 3,815 packets/s
     - 4,578 packets/s
   * - Packet rate, largest value (0xFFFFF)
     - 4.00 x 10^9 packets/s
     - 4.80 x 10^9 packets/s

Software that moves a profile from one grade to the other must scale its
rates by the ratio of the clocks. Bursts and resume levels are credits and
do not depend on the clock.

Profiles have no reset. Software writes every profile that a meter can
select before it enables metering. A profile index of ``PROFILES`` or more
selects profile 0, and each refill that does so is counted in
PROFILE_RANGE.

Metering enable
~~~~~~~~~~~~~~~

Metering is *active* in cycle x when both the enable bit of CONTROL and the
initialization flag were set at the start of x (both are registers). It is
inactive after every core reset. While inactive, every valid descriptor is
forwarded, nothing is charged and the sweeper does not run. A write that
sets the enable bit during the initialization sweep takes effect only when
the sweep has ended in all banks.

Monitor mode
~~~~~~~~~~~~

CONTROL has a MONITOR bit for each pipe (bit 2+p for pipe p). While
MONITOR[p] is 1, every valid descriptor of pipe p is forwarded, whatever
its meter's state, and everything else goes on as
with the bit at 0: the charge bit, the combining stage and its drop
counts, the banks, the events, the counters and the sweeper. Software can
so watch what storm control would suppress on a pipe before it enforces
there. MONITOR changes nothing while metering is inactive, and an invalid
slot still returns 0.

The bits are registers in the register block. A core reset clears them,
a register port reset alone keeps them, and a CONTROL write loads them at
the end of its decode cycle k together with the other CONTROL bits. A
read of CONTROL returns them in [5:2].

The decision reads MONITOR[p] in cycle t+2 of a descriptor that stood at
the pins in cycle t, the same cycle in which it reads the active flag. A
CONTROL write whose decode cycle k is at most t+1 therefore applies to
that descriptor, and one with k of t+2 or later does not. The decision
latency stays four cycles.

Decision stage
--------------

The decision is a four-register pipeline. A descriptor that stands at the
pins in cycle t gets its decision at ``dec_forward`` in cycle t+4.

* End of t: the input registers beside the north pins load
  ``desc_valid``, ``desc_meter`` and ``desc_length``.
* Cycle t+1: each pipe's entry ``e`` goes to all eight slices. Each slice
  selects one bit per pipe with a 128:1 multiplexer. The 32 results are
  loaded at the end of t+1. The suppression value used for the descriptor
  is therefore the slice flop as it stands in cycle t+1.
* Cycle t+2: per pipe, an 8:1 multiplexer on the bank number gives the
  suppression bit ``s``. With ``a`` the metering-active flag and ``m`` the
  pipe's MONITOR bit in cycle t+2, the forward bit is
  ``valid & !(a & s & !m)`` and the charge bit is ``valid & a & !s``.
  Both are loaded at the end of t+2.
* Cycle t+3: the output register beside the pins loads the forward bit at
  the end of t+3 and drives ``dec_forward`` in cycle t+4.

An invalid slot returns 0. The slice bit of meter m is written only by its
own bank, at the end of the bank's stage W (see below), so a descriptor in
cycle t sees every bank write that ended at or before the end of cycle t.

Combining stage
---------------

Only charged descriptors are charged. Per cycle:

* Cycle t+3: the charged descriptors of cycle t are compared pairwise.
  Each charged pipe p whose meter equals that of a lower charged pipe
  merges into the lowest such pipe. A merged update carries the meter, a
  packet count (1 to 4) and a byte count (the sum of the lengths, up to
  65,532). The updates are loaded at the end of t+3.
* Cycle t+4: each update goes to the queue of its bank. The queue is
  updated at the end of t+4, so the update can be issued to the bank from
  cycle t+5 on.

Bank queues
~~~~~~~~~~~

Each bank has a queue of ``QUEUE_DEPTH`` = 8 entries, issued oldest first.
An entry holds the 7-bit bank entry, a 6-bit packet count and a 20-bit byte
count. In cycle x, with the arriving updates of that bank taken in pipe
order:

1. If the bank takes the queue head in cycle x (see bank arbitration), the
   head is removed at the end of x.
2. An update joins the youngest waiting entry of the same bank entry when
   that entry is not the head issued in x and both sums fit (packets at
   most 63, bytes at most 1,048,575).
3. Otherwise it takes a new entry at the tail, if the entries held at the
   start of x plus those added in x are fewer than 8. The head removed in
   x still counts.
4. Otherwise it is dropped, and the bank's saturating 32-bit drop counter
   counts it.

A bank's load is thus bounded by the number of distinct meters waiting,
and a link aggregate storming one meter from all pipes never fills its
queue. The remaining overload is more distinct meters in one bank than the
bank serves: seven operations in eight cycles when metering is active, less
the register accesses. Such an overload drops updates and counts them.

Meter bank
----------

Each bank does at most one operation per cycle in a six-stage pipeline: A,
R, P1, P2, C and W. An operation taken in stage A in cycle x is in R in
x+1, P1 in x+2, P2 in x+3, C in x+4 and W in x+5.

Arbitration (stage A, cycle x), highest first:

1. a refill, when metering is active in x and the sweep counter's bank is
   this bank;
2. a pending register access of this bank, once initialization has ended;
3. the queue head, once initialization has ended.

Stages:

* A: selection and SRAM read address.
* R: read data, SECDED check and correction.
* P1: for a refill, the newest profile index goes to the centre, where the
  profile table is read and the profile is registered at the end of P1.
* P2: the profile comes back and is registered in the bank.
* C: newest word (bypass), credit arithmetic, flags and event.
* W: SECDED encode and SRAM write. At the end of W the slice bit of the
  meter takes the meter's new suppressed value, the event (if any) enters
  the bank's event buffer, and a register access completes.

Every operation writes its word back in W. A register read writes back the
word it read, which also scrubs a corrected single-bit error.

Newest value
~~~~~~~~~~~~

Every operation acts on the newest value of its word, that is, the value
left by all earlier operations of the same bank in issue order, as if they
ran one at a time. The SRAM read in A misses the writes of the five
operations issued in the five cycles before it, so stage C takes the word
from the operation in W and from the four writes that landed since the read
was issued. Stage P1 takes the newest profile index the same way, so a
refill right after a profile index change uses the new profile. The bypass
carries the word as computed, before any error injection.

A read and a write of one word in one cycle return the old word. The
design never relies on that.

Credit arithmetic
~~~~~~~~~~~~~~~~~

A charge of ``n`` packets and ``k`` bytes:

* byte credits become ``max(bytes - k, -2^26)``, packet credits
  ``max(packets - n, -2^22)``;
* a bucket whose new credits are below 0 becomes suppressed, and a
  suppressed bucket stays suppressed.

A refill with profile ``f`` and pass count ``q``:

* the dither bit of a rate is 1 when the bit-reversed value of ``q[7:0]``
  is less than the rate's 8 fraction bits;
* byte credits become ``min(bytes + byte_rate_int + byte_dither,
  byte_burst)``, packet credits likewise with the packet fields;
* a suppressed bucket whose new credits are at least its resume level is
  released. Credits are signed, and rates, bursts and resume levels are
  unsigned.

Over 256 sweeps the dither adds exactly the fraction times 256. The meter's
profile index and flags are otherwise unchanged. A register write replaces
the whole data word with the meter registers, and a register read leaves
it unchanged.

A charge or refill that changes either bucket's flag makes one event
(see Event queue). Register accesses make no event.

Error handling
~~~~~~~~~~~~~~

A single-bit error in a word read from the SRAM is corrected and counted
in ECC_CORRECTED. A double-bit error is counted in ECC_UNCORRECTABLE, and
its meter is recorded in ECC_LAST_METER (the highest-numbered bank's when
several banks see one in the same cycle). A word that the bypass replaces is
not checked or counted.

An uncorrectable word is never re-encoded. For a charge, a refill or a
register read, the bank writes the reset word and drops the operation's own
change, and the meter's slice bit becomes 0. No event is made. Such a
refill is not counted in PROFILE_RANGE. A register read then returns the
reset word. A register write writes its own data as usual.

The ECC_INJECT register flips one or two chosen codeword bits of the next
SRAM write of a chosen bank. The bypass keeps the word as computed, so the
error shows only to a later read from the SRAM.

Initialization
~~~~~~~~~~~~~~

After a core reset every bank writes the reset word into entry i in cycle
i, for i = 0 to 127, all banks at once. The initialization flag is set at
the end of cycle 127, so register meter accesses, queue issue and (with
the enable bit set) refills and charges start in cycle 128. All slice flops
are 0 from the reset on.

Each bank counts its sweep with an 8-bit counter whose bit 7 is its done
flag, and the register block keeps a copy of that counter with the same
reset and the same count. The active flag is ``control_enable &
init_count[7]`` of the copy, in the same cycle as the banks' flags would
give it, while STATUS[0] still reads the AND of the eight banks' done
flags. The copy is there for timing, because at 0.833 ns the AND across
the bank row headed the longest queue-join path.

Sweeper
-------

The sweeper holds a 10-bit sweep counter ``c`` and a pass counter, both 0
after reset. In every cycle in which metering is active it issues a refill
to bank ``c[2:0]``, entry ``c[9:3]``, then increments ``c``, and the pass
counter increments when ``c`` wraps from 1023 to 0. The refill uses the pass
count of its stage A cycle. While metering is inactive both counters hold.
Every meter is therefore refilled exactly every 1,024 active cycles, and at
most one refill is in stage P1 in any cycle, so one lookup in the centre
serves all banks.

A refill reads the profile table as it stands in its P1 cycle. A register
write to a profile field is loaded at the end of its decode cycle (see
Register access), so it applies to refills whose P1 cycle comes later.

Event queue
-----------

Event format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid, 1 in every event
   * - 30:21
     - meter index
   * - 20
     - byte bucket changed
   * - 19
     - byte bucket suppressed after the operation
   * - 18
     - packet bucket changed
   * - 17
     - packet bucket suppressed after the operation
   * - 16:0
     - cycle counter in the operation's W cycle, low 17 bits

One operation that changes both buckets makes one event with both changed
bits set. The time stamp counts core cycles and wraps every 131,072 of
them, which is 131.1 us at 1.0 GHz and 109.2 us at 1.2 GHz.

Collection
~~~~~~~~~~

Each bank has a one-entry event buffer. An event made at the end of W is
stored when the buffer is empty at the start of that cycle or its event is
taken by the collector in that cycle. Otherwise it is lost and counted in
LOST_EVENTS.

The queue holds up to 128 events in a 64x64 SRAM, two to a word: slot s is
word ``s >> 1``, bits 31:0 for even s and 63:32 for odd s. Each event is
written at once into its half with the macro's write mask. In cycle x the
collector, with ``room`` = 128 minus the count at the start of x, takes the
first occupied buffer in round-robin order starting at its pointer, if
``room`` is at least 1, into slot ``wp``. When ``wp`` is even, ``room`` is at
least 2 and another occupied buffer follows in round-robin order, it takes
that one into slot ``wp+1`` in the same cycle. The pointer then moves to the
bank after the last one taken. Events taken in x are readable from x+1 on.
A buffered event is never dropped. It waits for room, and new events of its
bank are lost meanwhile.

Reading
~~~~~~~

Reading EVENT in decode cycle k returns the oldest event and removes it
(at the end of k) when the count at the start of k is not 0, and returns 0
otherwise. The head word is kept in flops so that a read is answered at
once. From the cycle in which the next head word's SRAM read is issued
until the copy is loaded, every event written into that word is merged
into the returned data by half, so no event is lost or read twice.

``event_irq`` is high while the queue holds an event and the interrupt
enable bit of CONTROL is set. A core flop loads ``irq_enable & (count !=
0)`` at the end of every cycle, and ``reg_clk`` takes it through a two-flop
synchronizer and an output flop.

Register access
---------------

The host raises ``reg_req`` with ``reg_addr``, ``reg_write`` and
``reg_wdata``, holds them until ``reg_ack`` and sees one transfer at a time.
The crossing is a four-phase level handshake:

``reg_clk`` side, in each cycle (all loads at the end of the cycle):

* IDLE: if ``reg_req`` is 1, load the hold registers (address, write flag,
  data), set the request level and go to WAIT_ACK.
* WAIT_ACK: if the synchronized acknowledge is 1, set ``reg_ack`` for one
  cycle with ``reg_rdata`` (the core's read data for a read, 0 for a
  write), clear the request level and go to WAIT_LOW.
* WAIT_LOW: if the synchronized acknowledge is 0, go to IDLE.

``reg_ack`` is 0 and ``reg_rdata`` is 0 in every other cycle.

Core side: the request level passes a two-flop synchronizer. At the end of
every cycle in which the synchronized request is 1, the core copies the hold
registers into its command registers (address, write flag, data), and its
command flag follows the synchronized request one cycle later. The bridge
keeps the hold registers stable while its request level is 1, so the copy
equals them whenever the command flag is 1. The command registers and flag
have no reset. The core is idle when its acknowledge level is 0 and no meter
access is under way. The decode cycle k is the first idle cycle, outside
reset, in which the command flag is 1. In k the core reads the command
registers.

* A register read returns the register's value in cycle k. A register
  write is loaded at the end of k. Both set the acknowledge level at the
  end of k.
* A write of METER_COMMAND posts a meter access to the bank of METER_INDEX.
  It is pending from cycle k+1 and completes at the end of its W cycle,
  when the meter registers take the result (for a read) and the
  acknowledge level is set.
* The acknowledge level is cleared at the end of the first cycle after it
  was set in which the synchronized request is 0.

The acknowledge level passes a two-flop synchronizer into ``reg_clk``. The
hold registers and the core's read data have no reset and are taken only
while the synchronized level that qualifies them is 1.

Port timing
~~~~~~~~~~~

The two clocks are asynchronous, so a transfer's length in ``reg_clk``
cycles depends on the phase between them. It follows from the synchronizer
depths. Let T be the ``clk`` period, R the ``reg_clk`` period, edge 0 the
rising ``reg_clk`` edge at which the bridge takes the request, and u the time
from edge 0 to the next rising ``clk`` edge (0 < u < T). The acknowledge
level rises u + dT after edge 0, where d counts the core cycles from the
synchronized request:

.. list-table::
   :header-rows: 1

   * - Transfer
     - d
   * - Register read or write, core idle
     - 3 (two synchronizer flops, command flag, decode cycle)
   * - Meter access (METER_COMMAND 1 or 2)
     - 9 or 10 (decode, at most one cycle for a refill slot, six for the
       bank pipeline)

``reg_ack`` is high in the cycle after rising edge n = 3 + floor((u + dT)/R),
so that

    3 + floor(dT/R) <= n <= 2 + ceil((d+1)T/R)

With R = 4.0 ns this gives:

.. list-table::
   :header-rows: 1

   * - T
     - Register transfer (d = 3)
     - Meter access (d = 9 or 10)
   * - 0.833 ns (speed grade)
     - n = 3
     - n = 4 or 5
   * - 1.0 ns (product)
     - n = 3
     - n = 5
   * - 1.25 ns
     - n = 3 or 4
     - n = 5 or 6

At 0.833 ns a meter access that needs no refill slot (d = 9) spans
3 + floor(7.497/4) = 4 to 2 + ceil(8.33/4) = 5, and is acknowledged at
edge 4 when u is under 0.503 ns. With d = 10 it takes n = 5. After
``reg_ack`` at edge a, the core drops its acknowledge level within 3T, so a
request held at that time is taken at an edge from a + 4 + floor(2T/R) to
a + 3 + ceil(3T/R), which is a + 4 for T up to 1.33 ns.

The window assumes that the edges of the two clocks never meet. A
synchronizer flop whose input changes within its setup and hold window may
take the change one edge later, which adds one cycle of its clock to n. The
window does not hold for a transfer that a reset cuts or that waits for the
initialization sweep (Minimum lengths gives the bound there).

Register counters saturate at their width. The counts reach the register
block late in their cycle, so they are registered first. Drops are counted
in their queue cycle, lost events and ECC results in the W cycle, and
out-of-range profile indices in the P2 cycle. A count of cycle x is added
at the end of x+1, and ECC_LAST_METER is loaded then as well. A write to
a counter clears it at the end of the decode cycle k, and the counts added
at that edge (those of cycle k-1) are kept in the new value.
ECC_LAST_METER likewise keeps a meter loaded at that edge.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``reg_rst_n`` the register
port (``reg_clk`` domain). Each passes a two-flop synchronizer in its own
domain, and the synchronizer output acts synchronously. The layout places
the second stage of every synchronizer (resets, request, acknowledge and
interrupt) beside its first, so that no wire and no skew between two clock
leaves comes out of the resolution time. The core is in reset in each cycle
in which its synchronizer output is 0, and its registers take their reset
values at the end of the first such cycle, so ``dec_forward`` is 0 from the
third rising edge of ``clk`` after ``rst_n`` falls. Scan flops have no
asynchronous reset, and pass-through and datapath flops have no reset.
Synchronizer flops have no reset.

While the core is in reset, ``dec_forward`` is 0 and the core does not
acknowledge. A request held across a core reset is served after the reset
ends, with the core state as reset, and a meter access then waits for the
initialization sweep. A core reset empties the pipelines and queues,
clears every counter, register and slice flop, and restarts the
initialization sweep. Profiles keep their values.

A register port reset alone clears the request level, ``reg_ack`` and
``reg_rdata`` and puts the bridge in WAIT_LOW. The core finishes what it has
started and drops its acknowledge when it sees the request fall, and the
bridge issues no new request before the acknowledge has fallen. The host
keeps ``reg_req`` low while ``reg_rst_n`` is low, since a request still
held when the reset ends is taken as a new transfer. The register port is
in reset in each ``reg_clk`` cycle in which its synchronizer output is 0,
and its registers take their reset values at the end of the first such
cycle, so ``reg_ack``, ``reg_rdata`` and ``event_irq`` are 0 from the third
rising edge of ``reg_clk`` after ``reg_rst_n`` falls.

Minimum lengths
~~~~~~~~~~~~~~~

The longest core access is a meter access posted in the first cycle after
a core reset. It waits 128 cycles for the initialization sweep, at most one
more for a refill slot, and six for the bank pipeline, so it completes at
most 136 cycles after its decode cycle. Adding the request synchronizer
and command flag (four cycles) and the acknowledge drop (three cycles), the
core side of any transfer ends within 143 ``clk`` cycles of the request
level falling.

* ``rst_n`` must be low for at least 32 ``clk`` cycles and at least 8
  ``reg_clk`` cycles, with both clocks running. That covers the reset
  synchronizer and lets the bridge settle on either outcome of an
  acknowledge that the reset cut short: it either has taken it and
  dropped its request, or still holds the request, which the core then
  serves again.
* ``reg_rst_n`` must be low for at least 64 ``reg_clk`` cycles (256 ns) and
  at least 160 ``clk`` cycles, with both clocks running. That covers the
  longest core access, so a late acknowledge can't be taken for a new
  request.

Both resets may be asserted together, in either order.

Pass-through
------------

``hdr_in`` is loaded into the entry register beside the west edge at the
end of cycle t and into the exit register beside the east edge at the end
of t+1, so ``hdr_out`` in cycle t+2 equals ``hdr_in`` of cycle t. These
1,152 flops are scanned and have no reset.

Clocks, scan and floorplan
--------------------------

``clk`` is one tree from the north pin. Register groups that load in few
cycles have a clock gate (ICGx1 from synthesis, ICGx2 to ICGx5 in the
layout, where each drives a tree branch (Clock transition); test enable
``scan_en``):

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - Profile table, one gate per field of each profile
     - 48
     - the register write of that field
   * - Register block configuration and counters
     - 2
     - a write, an increment
   * - Bank pipeline stages R, P1, P2, C, W, history and profile copy
     - 56
     - the stage takes an operation
   * - Queue slots, one gate per slot of each bank queue
     - 64
     - the slot is valid, or may take a new entry this cycle
   * - Update copies, one per pipe in each bank queue
     - 32
     - the pipe's arrival bit is loaded with 1
   * - Suppression flags, one per slice
     - 8
     - a write to the slice, or reset
   * - Event buffers, one per bank
     - 8
     - the bank stores an event
   * - SRAM ports, one per read and write port of each macro
     - 18
     - the port reads or writes in this cycle

The last five rows follow the power account (run record Power account of
release 1.2): those groups change value in a small share of the workload's
cycles, so ungated their flops would be clocked in every cycle for
nothing, and the SRAM view charges 1.345 pJ for every edge at each clock
pin whether the port is used or not.

A slot's gate takes its enable from registers alone. With count c and n
arrivals, new entries land in slots below c + n, so slot j may be filled
only if it is valid or slot j - n is, for some n up to the arrival count,
and the enable covers every placement with joins and takes included.

The SRAM port gates are balanced with the register tree: each stands in
front of its pin and is driven by a buffer fed from the input of the
nearest register leaf's parent, so the pin sits as many cells deep as that
leaf's flops. A pin loads about as
much as fifty register clock pins, and on a shared leaf it broke the
clock-pin slew limit, so the gate is an ICGx8DC, which drives it at about
38 ps at SS. ``reg_clk`` has its own small tree. In scan shift
mode both clocks run at 10 ns with ``scan_en`` = 1. Scan uses 16 chains, 15
on ``clk`` balanced and one on ``reg_clk``. The chains are cut into strips
and stitched by location after the first placement, and reordered after
the clock tree so that the flops of one leaf follow each other. A link
between two leaves has the derate on the clock path below their common
branch point against it, and before the reorder such links took most of
the hold buffers. Where the chain passes to another leaf, SI is taken from
the inverter that already follows the previous flop's QN if there is one,
so the chains do not all invert. Synchronizer flops stay out of the chains,
and clock gates take ``scan_en`` as their test enable. Each chain reaches
its ``scan_out`` port through an AND with ``scan_en``, so the port stays 0
in functional mode as the RTL has it.

The outline is 2:1 with the long side east-west, sized for 52% starting
utilization (cells and macros over the core). The data flows from north to
south:

* North band: pipe pins grouped by pipe (pipe 0 westmost), ``clk`` and
  ``rst_n`` at the centre, with the input and output registers, the merge
  and the second lookup level just inside the edge.
* Below it the eight state slices and bank queues, each above its bank.
* Middle: the bank row, banks 0 to 3 west and 4 to 7 east, upright, each
  with its pin edge facing its own pipeline logic. The centre column holds
  the sweeper, the profile table, the event macro and the register block.
* South band: the register bridge, with the register port, ``event_irq``,
  scan, ``reg_clk`` and ``reg_rst_n`` pins at the centre of the south edge.

The bus pins spread in bit order (bit 0 southmost) over the middle of the
west and east edges on M4 and M6. The bus runs straight across on M4 and
M6 and takes M6 over the macros, which block M1 to M4. M5 and M7 carry the
north-south traffic between sparse straps. Signals use M1 to M7, and M8 and
M9 carry power. The grid is M1 and M2 rails, sparse M5 and M6 straps, sparse
0.544 um M7 strap pairs every 10.8 um, and an M8 and M9 mesh, with the
block's supply pins on M9. Over each macro a grid of its own picks up the
M4 supply rows with 0.216 um M5 straps every 2.16 um, M6 straps every
5.4 um (leaving most M6 tracks to the bus) and two M7 pairs, and joins the
M8 mesh. Each via layer joins only the two layers beside it: a stack from
M8 straight onto M5 leaves M6 and M7 landings that break the deck's M6
width and V7 enclosure rules. Static drop must stay within 3% of 0.63 V at
SS with 3 mW per bank macro and 2 mW for the event macro at 1.0 GHz, and
3.6 and 2.4 mW at 1.2 GHz, since the macros' power scales with the clock.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

The first synthesis counted 75,050 standard cells at 16 profiles and
71,733 at 8, so a profile costs about 415 cells. Eight, the smallest
accepted count, comes nearest the planned 53,000 cells.

Registers whose readers want their inverse store the complement: the
header bus exit register, nine registers of each bank pipeline and one of
the decision stage, 2,136 flops, so that their readers take QN without an
inverter after it (the library has QN flops only). Each profile field has
its own clock gate in place of a select in front of every profile flop.

The synthesized count is 66,643 cells in the product and 70,341 in the
speed grade, which synthesis maps for the shorter period (release 2.0 run).
The block stays above the plan because it is register-heavy and the kit's
flops have an inverted output only: of the product's cells, 14,541 are
flops and 11,697 inverters, 5,872 of them on a flop's QN (synthesized
netlist of ``release-2.0-rebuild``, release 2.0 record, Rebuild). Both
counts stay within the size check's allowance of 1.5 times the plan
(79,500).

Outline
~~~~~~~

The floorplan script sizes the die from the synthesized netlist, with
every plain flop counted at its scan flop's area since the swap follows
the floorplan, and with the spare cells that placement adds (below):

* cells 11,023.8 um2, spare cells 130.3 um2 and macros 2,481.2 um2 in the
  product, so the core must hold 13,635.3 um2 / 0.52 = 26,221.7 um2;
* the die is 2H by H with a 2.16 um margin for the pins on every side, and
  ``(2H - 4.32)(H - 4.32) = 26,221.7`` gives H = 117.75 um, rounded to the
  1.08 um grid of four rows;
* the die is therefore 235.44 by 117.72 um (27,716.0 um2) and the core
  231.12 by 113.4 um (26,209.0 um2), a starting utilization of 52.03%
  (release 2.0 run).

The speed grade is laid out from the same RTL on this outline. Its
floorplan reads the product's floorplan DEF for the die and the macro
places, so its pins, their order and its macros stand where the product's
do, and its own netlist (11,507.8 um2 of cells with the spares,
``release-2.0-rebuild``) fills the core to 53.37% (53.31% by the floorplan
check). For the speed grade the floorplan check asks for the product's die
and rows, and holds the grade's own netlist to at most 56% on them.

A step of the grid moves the utilization by about one point, so the
floorplan check holds the product to 52% within half a point, on the
floorplan's cells and the placed spares (52.02%). It fails on the
237.6 by 118.8 um outline of releases 1.0 to 1.3, one grid step larger
(``tests/cases/floorplan_outline_release13.sed``).

The bank row spans y = 41.04 to 74.64 um. Its height is the macros'
33.6 um, and its position leaves the area above it in proportion to the
north units' cells, on the 2.16 um grid. The channels beside banks 1 to 6
take their width from the share of the banks' logic against the centre
column's, but no less than the outer channels need (below): 14.26 um. The
centre column, with the event macro, is 50.2 um wide. Banks 0 and 7 stand
7.776 um from the core edges, beyond the header bus bands (below), so the
channels in front of them are 6.76 um wide, 2.4 um of rows between the
halos. The tap cell step puts a tap cell at both ends of every row,
however short, so these rows and the 5.6 um band rows beside the two banks
keep their taps. The east half's bank offsets are whole multiples of
0.432 um from the east core edge, so that the banks' pin edges fall on
the 48 nm M5 track grid, and the event macro stands 18.36 um or more west
of bank 4. Moving all eight banks in by the bands instead, with 13 um
channels, left the pipeline logic of banks 1 and 2 behind their pin edges
at placement, so only the outer two move.

The pins, the power grid and the clock root follow the die: the bus pins
take the middle 70% of each side edge, the pipe groups the centres of the
north edge's quarters, the register port the centre of the south edge,
and the grid's straps keep their pitches from the core's corner.

Spare cells
~~~~~~~~~~~

Spare cells allow a metal-only change once the base layers are fixed. The
block has 60 clusters of 19 cells, 1,140 cells and 130.3 um2 in all, 1.1%
of the standard-cell area. The mix follows what a change in this block is
likely to need: a control bit or one more pipeline stage of a flag, a
gating term on a decision or an enable, and a fix to a counter or a
comparison.

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Per cluster
     - Use
   * - SDFHx1
     - 2
     - a control bit or stage, on the block's own register cell
   * - NAND2x1, NOR2x1
     - 3 each
     - gating terms
   * - INVx1
     - 3
     - polarity, and a select with the AOI and OAI cells
   * - BUFx2
     - 1
     - drive for a moved net, or delay for hold
   * - AOI21x1, OAI21x1
     - 2 each
     - an enable with a clear or a set in one cell
   * - XOR2x2
     - 1
     - a compare or counter bit
   * - TIEHIx1, TIELOx1
     - 1 each
     - constants; the TIELO ties every spare input of its cluster

The reduced list has no multiplexer, so a select is built from an AOI21
pair and an inverter. No spare is SLVT.

Twenty-one clusters stand by the data flow: at the decision stage, at
each pipe's decision output register near the north pins, at the
combining crossbar, at each pair of bank queues, at each bank's pipeline
(read-modify-write and bypass), at the sweeper's profile table, at the
event queue and at the register block near the south pins. Each stands at
the free row point nearest the mean location of its unit's named cells
after global placement. The other 39 fill the gaps, one at a time near
the row point farthest from every cluster so far, so that every part of
the standard-cell area has a cluster within 20 um. The band rows beside
banks 0 and 7 lie 19.5 um from the nearest point where a cluster may
stand, and 58 clusters reach that floor; 60 keep a margin for the
anchors' moves from one placement to the next. The clusters keep out
of the macro halos and the header bus bands.

Each cluster's inputs, the flops' clock, data, scan input and scan
enable included, are tied to its TIELO, and every output is left open, so
the spare flops are on no clock tree and no scan chain. The gates, the
ties and the tie nets are ``dont_touch``, which keeps them through the
placement repair, the tree, the hold repairs and the ECO. The flops are
not, because a ``dont_touch`` flop stops the tree builder, and no step
edits a register whose clock is tied. The spare cell check reads the
final netlist and DEF against the list that placement writes: every
spare of its master, in its cluster (within 8 um of the centre), inputs
tied, outputs open, on no chain or tree, and every row within 20 um of a
cluster. The package carries the spare cell map.

Header bus
~~~~~~~~~~

The 576 bus pins take the middle 70% of each 117.72 um side edge, 82.4 um
(y = 17.7 to 100.1 um), a step of 0.143 um between bits, alternating
between M4 and M6.

The entry register stands in a band along the west core edge and the exit
register in one along the east edge. Each flop stands in the row of its
own pin, or the next row where two bits already fill that one, with its
port buffer between it and the pin. A placement script puts the flops
there before global placement and the port buffers after it, both found by
name (``u_hdr.entry_q``, ``u_hdr.exit_q_n`` and the cell on each bus pin's
net), and they stay fixed for the rest of the flow. The 576 pins of a side
fall in 305 rows, 1.89 bits a row, so a row holds two bits. Each band is
sized from the cells that a row of two bits puts in it:

.. list-table::
   :header-rows: 1

   * - Cell, per row of two bits
     - Width
   * - End cap at the core edge
     - 0.108 um
   * - Two port buffer slots, each wide enough for a BUFx4 (0.378 um)
     - 0.756 um
   * - Two scan flops (SDFHx1, 1.350 um)
     - 2.700 um
   * - Two inverters on QN (INVx1, 0.162 um)
     - 0.324 um
   * - Sum
     - 3.888 um

A band 5.616 um wide (13 times 0.432 um, on the site and vertical track
grid) holds these at 69%, a little above the placement density of 60%,
and leaves 1.7 um a row, room for six BUFx2, for hold and clock-tree
buffers. Banks 0 and 7 stand a 2.16 um halo beyond the bands, rounded up
to the 0.432 um grid: 7.776 um from the core edges.

The floorplan check holds every bus flop and port buffer inside its band,
within two rows (0.54 um) of its pin's height, and within a distance of
its pin that follows from the band: the 2.16 um pin margin, the band's
5.616 um and the two rows, 8.32 um from the pin to the cell's centre. It
reads the final layout in ``make signoff``, the placement in CI, and fails
on a layout with one entry flop moved to the middle of the block.

The crossing runs from the entry register to the exit register within one
cycle, some 225 um. The exit register stores the complement (``exit_q_n``),
so the entry flop's QN drives the crossing and the exit flop's QN drives
the port buffer, and neither stage needs an inverter after its QN; the band
table above still leaves room for one. With a plain exit register each
bit's QN drove the inverter that synthesis put there and two more that
placement and repair spread along the crossing, 1,761 cells for the 576
bits (release 1.1 run). The router takes the crossing straight across on
the horizontal layers, half of its wire on M6 and a third on M4, and on M6
over the macros, which block M1 to M4.

The entry register is clocked ahead of the mean register arrival.
``hdr_in`` has a minimum input delay of 0 from the mean arrival and reaches
the flop through its port buffer, some 12 ps at FF, while the flop needs
its late clock arrival plus the 8 ps hold uncertainty and about 7 ps of
hold time. On the tree's own leaves, as deep as every other register, the
data stood 31 ps short, which the hold repair filled with 2,617 buffers
(release 1.1 development run). The stage's leaf drivers are therefore fed
through one BUFx16f trunk of their own at their centre. The trunk's wire
starts at a twin of the tree's root, beside it on the clock port's net, and
a twin of the first-level buffer stands halfway from there to the trunk, so
the stage is four buffers deep and the root net does not carry the 108 um
wire to the west band. That wire limits how early the stage can come. The
stage leads the mean register arrival by about 57 ps at FF (clock tree
development runs), and at SS by 114 ps in the product (entry mean 180.2 ps
against 294.2 ps) and 126 ps in the speed grade (177.6 against 303.1 ps).
No ``hdr_in`` bit needs a hold buffer: the worst ``hdr_in`` hold at FF is
+18.0 ps in the product and +24.6 ps in the speed grade, and the worst
input setup at SS +276.5 ps and +96.1 ps (release 2.0 run, ``make
bus-figures`` and the project's clock report). A branch that starts one
buffer below the root comes some 14 ps later at FF, and then 311 bits of
the product and 543 of the speed grade took hold buffers (speed grade
development record). The nets from the ``hdr_in`` pins to the entry flops
are kept out of the hold repairs on estimated wires, which read these paths
up to 23 ps apart from one step to the next, and are opened to the ECO,
which repairs them on extracted wires if they need it. The sign-off
configuration lists the entry register as clocked apart for pin timing.

The exit register stays on the tree's own leaves, near the mean arrival.
``hdr_out`` has a minimum output delay of 0 from the mean, so the exit
flop's early arrival plus its clock-to-output must stay 8 ps past the
mean's late arrival: with the flop at the mean, its clock-to-output of some
40 ps at FF covers that without buffers. The worst ``hdr_out`` hold at FF
is +48.5 ps in the product and +40.6 ps in the speed grade, and the worst
output setup at SS +273.7 ps and +149.9 ps (release 2.0 run, ``make
bus-figures``).

Timing
~~~~~~

At placement, with ideal clocks, scan flops, OCV and uncertainty, the worst
setup path of each class at SS in release 2.0 is:

.. list-table::
   :header-rows: 1

   * - Class
     - Product, 1.0 ns, before the copy
     - Speed grade, 0.833 ns, before the copy
     - Speed grade, 0.833 ns, with the copy
   * - Register block
     - -107.8 ps
     - -145.5 ps
     - -180.3 ps
   * - Event queue
     - -66.9 ps
     - -17.3 ps
     - -175.8 ps
   * - Queue joins
     - -157.7 ps
     - -273.5 ps
     - -153.8 ps
   * - Sweeper
     - -97.1 ps
     - -167.6 ps
     - -108.9 ps
   * - SECDED decode
     - +82.4 ps
     - -24.5 ps
     - -87.3 ps
   * - Bank write and history
     - -57.9 ps
     - -123.7 ps
     - -79.1 ps
   * - Decision lookup
     - +128.3 ps
     - -105.7 ps
     - -63.9 ps
   * - Bank read-modify-write and bypass
     - -44.6 ps
     - -76.9 ps
     - -60.8 ps
   * - Bank stage A and R
     - +14.8 ps
     - -72.8 ps
     - +63.9 ps

The copy is the register block's copy of the initialization counter
(Initialization). Before it, the worst queue-join path started at a bank's
``init_count[7]`` (``g_bank[6]`` in the product, 21 levels, and
``g_bank[0]`` in the speed grade, 18 levels) and crossed the bank row
through the AND of the done flags. With it, the queue joins start at
``u_regs.pending``. The worst paths of the speed grade are then the
register block's, from ``u_combine.g_queue[4].arrive_q`` into
``u_regs.drop_increment_q`` (22 levels), and the event queue's, from
``u_reset_sync`` into ``u_events.head_q`` (20 levels). Placement noise
between two runs of one netlist is tens of picoseconds.

The placement netlist has not been sized yet, since timing repair comes
after the tree, and the layout flow closes the rest. On the speed grade's
first layout, before the copy, the flow's own estimate had +13.7 ps at
0.833 ns after global routing and +29.9 ps in its final report, with 12.6%
SLVT cells.

Hold is repaired three times: after the tree on placement estimates, after
global routing on its estimates, and in the ECO on extracted wires. Each
margin comes from the gap between that step's estimate and sign-off's hold
at FF, endpoint by endpoint, on the release 1.2 layout. After global
routing sign-off read at most 20.7 ps below the estimate, and more than
4.2 ps below it at only a twentieth of the flop to flop endpoints, while
the ECO's worst hold was 1.1 ps above sign-off's. The repair after global
routing keeps 5 ps and the ECO, on extracted wires, another 5 ps. After
the tree the estimate moved by up to 23 ps at global routing: a margin of
5 ps there left 743 endpoints for the repair after global routing, and
12 ps balanced the two steps. A margin of 21 ps after global routing, the
worst gap, put buffers on 1,971 endpoints there, most of which met hold at
sign-off without them.

After routing, the worst paths at SS are the banks' change flags
(``w_byte_changed``, ``w_packet_changed``): a fanout of 55 behind the
compare flop and a chain of eight OA332 gates, launched on one gated
branch and captured on another. The ECO on the routed database repairs
setup to a margin of 25 ps, since its own extraction reads these paths
6 to 8 ps below sign-off's; at a margin of 0 the release 1.1 development
run left one at +16.8 ps in sign-off.

Clock transition
~~~~~~~~~~~~~~~~

Every pin of both clock trees must switch within 60 ps at SS, in both modes.
That covers the clock ports, both pins of every tree buffer, the clock gates'
CLK and GCLK, the SRAM clock pins and the register clock pins. Both SDCs set
the limit with ``set_max_transition -clock_path``, and the clock report reads
it from there and checks every pin at SS, TT and FF on the final layout with
its SPEF. Slews are 10-90% edges, as the standard cells give them. An SRAM
pin reads 20-80% in the macro's own view, three quarters of the same edge, so
it is the output of its buffer that holds the SRAM edge to the limit.

The value comes from the loads that the tree drives at SS with its LVT
buffers. A register clock pin loads 0.45 fF, a clock gate's CLK 2.1 fF, a
tree buffer's input 0.5 to 2.3 fF and an SRAM clock pin 25 fF, and the trunk
runs on M5 at 19 ohm and 0.17 fF per um.

.. list-table::
   :header-rows: 1

   * - Net, at SS
     - Load
     - Slew
   * - BUFx4 leaf, 16 registers on 16 um of wire
     - 10 fF
     - 38 ps, at most 50
   * - BUFx6f leaf, 20 registers on 31 um of wire
     - 14 fF
     - 34 ps, at most 48
   * - SRAM clock pin on a buffer of its own
     - 25 fF
     - 86 ps on a BUFx4, 59 on a BUFx6f, under 50 on a BUFx8
   * - BUFx4 trunk, 9 to 11 leaf buffers on 45 to 75 um of M5
     - 20 to 23 fF
     - 63 to 80 ps

Leaves of 15 to 30 registers on these cells switch in 35 to 50 ps. The limit
keeps 10 ps above that for routing and for the longest branches, which puts the
lower bound at about 60 ps. Below it the leaves would need more or larger
buffers. The upper bound comes from sign-off, which holds clock pins to
60 ps at TT. Over the 16,500 pins of the tree, a pin's slew at SS is 1.13 to
1.56 times its slew at TT (median 1.43). The low end belongs to the far pins
of long trunk nets, where the wire sets the edge, and the kit's wire RC is the
same at every corner. A limit of L at SS therefore keeps TT under L/1.13, so L
must stay at or below 68 ps. The limit is 60 ps, 6% of the product's 1 ns
period and 7.2% of the speed grade's 833 ps, which holds every pin under
53 ps at TT.

A tree sized without the limit breaks it on its trunk: in the second-pass
run the level-5 BUFx4s drove their leaf buffers at 63 to 80 ps, and the
final layout had 195 pins over at SS, the worst at 79.8 ps (project clock
report). With the limit in the SDC the tree builder sizes the trunk for it,
and it aims at 50 ps on the register clock pins (below). The ICGx8DC in
front of each SRAM clock pin is driven by a buffer of its own, the cell of
its leaf's driver but at least a BUFx8: hung straight on the net above a
register leaf, with the wire to the macro, the gate's 5.7 fF clock pin read
105 ps at SS.

The sign-off command does not judge this limit: its timer applies the
``-clock_path`` value only to ideal clock pins, and reads propagated clock
pins against the Liberty limit (320 ps). The project's clock report is the
check.

The tree is built against placement estimates, and the extraction of the
routed database can read a trunk net a few picoseconds slower. In the
release 1.1 development run a level-3 BUFx16f net that reached four of
bank 3's clock gates 40 um away read 52 ps at the tree step and 62.2 ps
after routing. The ECO therefore reads every clock net's worst load slew
at SS on its own extraction and, over 54 ps (the limit less 6 ps),
upsizes the driver one clock cell, or, for a BUFx16f, gives the loads
over the mark a buffer of their own at their centre. That adds one
buffer's delay to those branches, some 30 ps at SS, which the ECO's hold
and setup repair then sees.

Every clock pin stays at least 5 ps under the limit at SS: the worst is
53.7 ps in both grades (release 2.0 run, project clock report). Four
choices hold it there (outline and spares run record, speed grade
development record):

* A register clock gate drives its branch as an ICGx2 or larger. An ICGx1
  driving the branch's BUFx16f reached 58.3 ps (release 1.3 run). The
  gates are upsized before the tree, so that the builder balances the
  gated branches on the cell that stays.
* After the tree, each gated branch's gate and first buffer are sized,
  one branch at a time, to the pair that brings the branch's registers
  nearest the mean arrival of the ungated registers at SS, within a 45 ps
  slew mark at the gate and the buffer. Branches within 3 ps of that mean
  are left as they are.
* The tree aims at 50 ps on the register clock pins. Aimed at 60 ps, its
  level-1 to level-3 nets read 59 to 65 ps once routed.
* The entry stage's trunk is fed from a root of its own beside the
  tree's root (Header bus). Fed from the tree's root net, that net ran
  some 140 um and read 56.9 to 79 ps at its far end.

Timing exceptions
~~~~~~~~~~~~~~~~~

Both modes have the same eight exceptions, all between the two clocks or
from an unclocked reset pin. The endpoint counts are those of the release
2.0 run's exception audit at SS, in each mode: 164 a mode, 328 in all.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Endpoints
     - Reason
   * - ``set_max_delay`` 1 ns, 833 ps in the speed grade (10 ns in
       shift), ``clk`` to ``reg_clk``, ignoring clock latency
     - func, shift
     - 34
     - The acknowledge and interrupt levels enter two-flop synchronizers,
       and the read data is held while the synchronized acknowledge that
       qualifies it is high. One core period bounds the skew between them.
   * - ``set_false_path -hold``, ``clk`` to ``reg_clk``
     - func, shift
     - 34
     - Hold has no meaning against an unrelated edge.
   * - ``set_max_delay`` 1 ns, 833 ps in the speed grade (10 ns in
       shift), ``reg_clk`` to ``clk``, ignoring clock latency
     - func, shift
     - 46
     - The request level enters a two-flop synchronizer, and the hold
       registers are copied into the command registers only while the
       synchronized request is 1.
   * - ``set_false_path -hold``, ``reg_clk`` to ``clk``
     - func, shift
     - 46
     - As above.
   * - ``set_max_delay`` 1 ns, 833 ps in the speed grade (10 ns in
       shift), from ``rst_n``
     - func, shift
     - 1
     - The pin has no clock and enters the core's reset synchronizer.
   * - ``set_false_path -hold`` from ``rst_n``
     - func, shift
     - 1
     - As above.
   * - ``set_max_delay`` 4 ns (10 ns in shift) from ``reg_rst_n``
     - func, shift
     - 1
     - The pin has no clock and enters the register port's reset
       synchronizer.
   * - ``set_false_path -hold`` from ``reg_rst_n``
     - func, shift
     - 1
     - As above.
   * - ``set_false_path`` from ``scan_en`` to ``scan_out[*]``
     - layout flow only
     - 16
     - See below.

The core copies the held request once into its command registers, so the
crossing ends at 45 command flops beside the synchronizer, and every other
endpoint is timed as a normal ``clk`` path. Without them the hold
registers would feed the profile table, the configuration group and the
counters directly, and the ``reg_clk`` to ``clk`` bound would cover 1,689
endpoints spread over the centre column (second-pass run).

The layout flow leaves ``scan_en`` free (``SCAN_EN_FREE``) so that shift
paths get hold repair, and that makes a path from ``scan_en`` through each
``scan_out`` gate, inside ``clk`` and, for chain 15, from ``clk`` to
``reg_clk``. No mode has it: the functional SDC holds ``scan_en`` at 0 and
the shift SDC at 1 by case analysis, so in both the gate's output depends on
the chain alone. The false path is read only with ``SCAN_EN_FREE`` set, and
sign-off never sets it, so it removes no path that sign-off times.

RTL freeze
----------

The RTL is frozen at the profile count of 8. A change needs a reason from
a report, a review or a failing test, and the locked system bench must
pass on it. The RTL holds these changes made after the freeze; the run
records give each one's figures:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Further check
   * - Command registers of the register block (Register access)
     - the exception audit's 1,689 crossing endpoints (Timing exceptions)
     - none
   * - Clock gates (Clocks, scan and floorplan)
     - the power account
     - the combining stage bench drives the queue slot gates at every
       fill level
   * - Stored complement and profile field gates (Cell count)
     - the cell account
     - the polarity proofs, register by register against a plain copy
   * - MONITOR (Monitor mode)
     - a change of the specification
     - the monitor checks of the bench and four faulty copies
   * - Register block's copy of the initialization counter
       (Initialization)
     - the speed grade's placement timing (Timing)
     - none

Mutant survivors over five draws
================================

The RTL of release 1.1 (``ffc7276``, frozen since the outline) was put
through sign-off's mutants check five times, with the default draw and
with seeds 1 to 4, each run in its own folder and all five side by side::

   signoff run signoff/saurashtra_sc.toml --only mutants [--seed N] -j 3 --out DIR

All five passed the bars with the bench of release 1.1. The same five
draws were run again with the bench of this commit, which catches every
reachable survivor:

=====  =====================  =====================  ======================  ======================
draw   all, release 1.1       all, now               control, release 1.1    control, now
=====  =====================  =====================  ======================  ======================
0      27 of 30               27 of 30               18 of 20                18 of 20
1      29                     29                     18                      20
2      30                     30                     15                      15
3      28                     29                     19                      19
4      27                     29                     19                      19
=====  =====================  =====================  ======================  ======================

The bars are 26 of 30 and 14 of 20. Each run took 10 to 24 minutes on
two or three cores, five side by side.

Draw 0 is the default. Twenty mutants survived in all. Each one was read
against the specification and the RTL and sorted into one of three
kinds:

* reachable: stimulus that obeys the interface specification makes it
  visible at an output. Each of these now has a check in the bench that
  fails with the mutant on (below);
* unobservable, proved: the mutant was written as a patch to a copy of the
  RTL, and the equivalence tool proved the patched module equal to the
  original at its outputs from a reset (``make mutant-proofs``, cases in
  ``tests/cases/mutants``);
* unreachable, argued: a proof at module level would need the rules that
  the rest of the block or the host keeps, so the argument is written out
  here and in the README.

Survivors
---------

=====  ====  ===================  ==========================================================  ===========  ==============================
draw   no.   place                change                                                      kind         answer
=====  ====  ===================  ==========================================================  ===========  ==============================
0      7     sc_secded_decode:60  bank 3, syndrome bit 1 stuck at 1 in one column's match     proved       decode_syndrome_bit1_double
0      18    sc_combine:283       queue 5, moved_latest[3] stuck at 1                         argued       overflow (A)
0      20    sc_combine:233       queue 4, ``~superseded[j+1]`` stuck at 1                    argued       overflow (A)
0      97    sc_reg_bridge:62     ``state == IDLE`` stuck at 1 in ``start``                   argued       host rules (B)
0      106   sc_combine:142       queue 1, overflow arm of the packet sum                     argued       overflow (A)
1      12    saurashtra_sc:41     core reset stuck at 1 at the two register clock gates       proved       config_counter_gates_on
1      97    sc_combine:238       queue 6, last slot loses its entry in a cycle with no take  reachable    ``storm``: full queues
1      106   sc_bank:236          bank 3, newest profile ignores the operation in P2          reachable    ``refill``: write before refill
2      91    sc_combine:142       queue 3, overflow arm of the packet sum                     argued       overflow (A)
2      94    sc_combine:107       queue 3, pipe 3 update count bit 0 stuck at 1               argued       constant (F)
2      98    sc_combine:143       queue 7, overflow arm of the byte sum                       argued       overflow (A)
2      101   sc_bank:576          bank 2, ``history_valid`` not reset                         argued       reset length (G)
2      106   sc_bank:266          bank 6, ``p2_valid`` not reset                              argued       reset length (G)
3      15    sc_ram_64x64:13      event SRAM read clock inverted                              argued       event reads (C)
3      25    sc_regs:386          ECC_LAST_METER ignores bank 3                               reachable    ``ecc``: every bank
3      98    sc_regs:369          counter group clock gate always enabled                     proved       counter_gate_on
4      1     sc_bank:566          bank 3 uncorrectable flag stuck at 0                        reachable    ``ecc``: every bank
4      6     sc_regs:448          METER_PACKETS decode ignores address bit 7                  reachable    ``registers``: unlisted
4      29    sc_combine:125       queue 5, ``slot_valid_q[0]`` stuck at 1 in ``take``         argued       redundant term (D)
4      98    sc_reg_bridge:93     ``start`` stuck at 1 as the load of ``hold_wdata``          argued       host rules (B)
=====  ====  ===================  ==========================================================  ===========  ==============================

Two survivors of earlier draws were named in release 1.1. The SECDED
decoder fault that acts only on double errors is the kind of draw 0's
number 7, which the proof below covers. The reload of the suppression
flags at a meter write's completion (``sc_regs.sv`` line 272,
``access_write`` stuck at 0 in the byte flag's reload) is argued under (E).

Reachable survivors and their checks
------------------------------------

Each check was written from the specification and is part of an existing
run, so the bench still has twelve runs. In the second sign-off run of
each draw the mutant is caught by the run named, at the line given, and
the ``.cmd`` file beside its log repeats it, for draw 4's number 1::

   bench0/test=ecc.sh +verilator+seed+1 +verilator+rand+reset+1 +test=ecc +period_ns=1 +signoff_mutant=1

Without a mutant every run passes, in Verilator and in the simulator named
in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Check
     - First failing line
   * - draw 4, no. 1
     - ``ecc``
     - A double flip in every bank. The read returns the reset word,
       ECC_UNCORRECTABLE counts it and ECC_LAST_METER names the meter.
     - ``reg_rdata expected 4 seen 3`` (ECC_UNCORRECTABLE after the bank 3
       flip)
   * - draw 3, no. 25
     - ``ecc``
     - ECC_LAST_METER after every directed flip and in every bank.
     - ``reg_rdata expected 800000ed seen 800002ca``
   * - draw 4, no. 6
     - ``registers``
     - Every unlisted low-page address reads 0 while the registers it could
       alias are set, and aliased writes are ignored.
     - ``reg_rdata expected 0 seen 5a5a5`` (read of 0x092)
   * - draw 1, no. 106
     - ``registers``
     - A meter written with a new profile 1 to 5 cycles before its refill,
       in every bank. The refill adds the new profile's rates.
     - ``reg_rdata expected 896e seen 0`` (the refill used the stale
       profile 0)
   * - draw 1, no. 97
     - ``storm``
     - Four distinct meters of one bank in every cycle, with a meter read
       beside a refill, in every bank. Meters and DROP_COUNT are compared
       with the model.
     - ``reg_rdata expected 530c2 seen 5211b`` (a bank 6 meter)

Two of these needed more than the obvious stimulus. A full queue loses one
entry a cycle to the bank, and the specification counts the removed head
against the depth, so under load a queue holds seven entries after a take
and eight only after a cycle without one. The last slot's fault acts only
in a second cycle without a take, so the ``storm`` check places a meter
read right beside one of the bank's refills. The register port also keeps
a fixed phase against the sweep, so one sweep phase reaches an offset of 1
in two banks only. Both checks lengthen the core reset by a cycle in each
round and enable metering during the initialization sweep, which moves
the phase until every bank is covered, and each fails if a bank was
missed.

The three runs grew by about 0.9 s together (``ecc`` 1.24 to 1.43 s,
``registers`` 0.81 to 1.22 s, ``storm`` 1.23 to 1.56 s, best of five on
a loaded machine). A sign-off bench run took 25.2 s for all twelve runs.

Proofs
------

``make mutant-proofs`` applies each patch to a copy of the RTL,
synthesises the patched module and proves it equal to the reference of
the unpatched one, registers free, from a reset of one cycle, with
``scan_en`` held at 0 and library clock gates read as enables. The
decoder is combinational and is compared without a reset, with a harness
patch (``decode_drop_double``) in both copies that clears the data of a
double-error word. Two of the cases are reachable faults that the run
must tell apart, which it does.

============================  ================  ==========  ======================
case                          module            expected    result
============================  ================  ==========  ======================
decode_syndrome_bit1_double   sc_secded_decode  equivalent  equivalent (exit 0)
config_counter_gates_on       sc_regs           equivalent  equivalent (exit 0)
counter_gate_on               sc_regs           equivalent  equivalent (exit 0)
uncorrectable_stuck0          sc_bank           different   not equivalent (exit 1)
last_meter_bank3              sc_regs           different   not equivalent (exit 1)
============================  ================  ==========  ======================

The five cases took 48 seconds on four threads. An inconclusive run (exit
2) fails the target, as does a patch that no longer applies.

* ``decode_syndrome_bit1_double``. The mutated match is the one of the
  column whose check pattern is 0x4A. With bit 1 forced, it fires for the
  syndrome 0x48, which has even weight and so is a double error, and never
  misses a single error, since bit 1 of 0x4A is already set. The decoder
  with its data cleared on a double error is proved equal with and without
  the mutant. The bank does not use the data of such a word: stage P1
  takes profile index 0 (``p1_kill``), P2 takes the reset word
  (``p2_kill``), and a register read returns the reset word, as the
  specification (Error handling) requires. A word that the bypass
  replaces is not taken from the decoder at all. This is also why the
  ``ecc`` run, which flips every codeword bit of bank 3 one at a time,
  could not see it.
* ``config_counter_gates_on`` and ``counter_gate_on``. Every register
  behind the configuration and counter clock gates keeps its value when
  the gate's enable is low, so a gate that is always on only costs power.
  Yosys names the core reset net after bank 0's port, which is why draw 1
  reports it there.

Arguments
---------

(A) Overflow of a queue entry. A slot overflows only at 64 packets, and an
8-deep queue that loses one entry to the bank in every cycle but one in
eight holds an entry for about nine cycles. With four pipes aimed at one
meter that is at most 36 packets, which a stress bench in the release 1.1
second pass reached and no more. The overflow arm and the latest-entry
flags that only a refused join clears are therefore dead under legal
traffic.

(B) Host rules. The host holds ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata`` until it sees ``reg_ack`` (interface, Register port).
``start`` only loads the bridge's hold registers, and the state machine
decodes its state without it. Outside IDLE a high ``reg_req`` is still the
transfer that the hold registers took, so loading them again, or in every
cycle, loads the same values.

(C) Event SRAM read clock. With the read clock inverted the macro loads
its output half a cycle early. The value differs from the normal one at
the next rising edge only when another read follows in the next cycle. A
read is issued only when an EVENT register read removes an odd slot, and
two register reads are at least four ``reg_clk`` cycles (16 core cycles)
apart, so two reads are never in consecutive core cycles. A write in the read's own
cycle lands after the read in both cases.

(D) Redundant term. ``take`` is ``queue_take[b] & slot_valid_q[0]``, and
the bank raises ``queue_take`` only with ``queue_valid``, which the top
connects to the same ``slot_valid_q[0]``. The term is redundant across the
module boundary, which a proof of the queue alone cannot see.

(E) Suppression flag reload. After a meter write completes, the register
block reloads its meter registers from the bank's result only for a read.
For a write the bank's result is the written word, which the bank builds
from those same registers and carries unchanged through its pipeline, and
no other transfer can change them while the access is outstanding. A
reload after a write therefore writes the value already held.

(F) Constant count. Pipe 3 has no higher pipe to collect, so its merged
packet count is the constant 1 (``merged_packets[3]`` starts at 1 and its
loop over higher pipes is empty), and each queue's copy holds 1 from the
first clock on. A proof of the combining stage alone did not finish in ten
minutes, nor with registers left unset by the reset taken as chosen after
it, so this one stays argued.

(G) Reset length. ``p2_valid`` and ``history_valid`` are shift registers
of valid bits whose first stage is reset. The specification (Resets,
Minimum lengths) holds ``rst_n`` low for at least 32 cycles, so the
synchronized reset lasts at least 31 cycles, and both are flushed within
two of them. The data registers that their clock gates load meanwhile are
read only with a valid bit. A proof of the bank with and without the
missing reset differs after a reset of one cycle, which no legal host can
give, and at the bank's profile index during the reset, which the sweeper
reads only with the request bit. With a harness that stretched every reset
to 31 cycles and cleared each data output where its reader ignores it, the
proof did not finish in ten minutes, nor with the registers kept one to
one in synthesis or with registers left unset by the reset taken as chosen
after it.

What was not done
-----------------

* The arguments (A) to (G) rest on the specification and the RTL, not on
  a proof. Each would need a proof at the top or the host's rules as
  constraints.
* The proofs are module-level and hold for any inputs of the module, which
  is stronger than needed. None was run at the top.

Power and area recovery for release 1.3
=======================================

Release 1.2 spends 23.82 mW of logic power on the workload at SS beside
75.73 mW in the SRAM macros, and has 84,596 placed standard cells of
12,300 um2 against a plan of about 53,000 cells. The power account and the
layout growth account of release 1.2 (their run records) said where that
goes. This record gives each change made from them, the reason that the
accounts or a timing report gave for it, and the candidate layouts that
tested it. The function is unchanged: the locked system bench passes on
every candidate's RTL.

Every candidate was built from this checkout's files of its time with
``make eco`` at 4 threads in a build folder of its own, which runs from
synthesis (or a copied synthesis) to the ECO. Figures are read from each
candidate's final DEF and logs; power and timing of the candidates named
below come from ``signoff run --only`` on that build. The figures of
release 1.3 itself are in its run record.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Change
     - Reason
     - Source
   * - Clock gates on each bank queue slot (64), each bank's update copy
       of a pipe (32), each slice's suppression flags (8) and each bank's
       event buffer (8)
     - Clocked in every cycle, these groups changed value in few: the
       slots beyond the head are empty in nearly every cycle of the
       workload, an update copy is read only after its arrival bit, the
       flags change on a slice write. Together 6.2 mW of register and
       clock power
     - Power account, register groups
   * - One clock gate per profile field (48) in place of one per profile
     - A field write selected its bits in front of all 1,056 profile flops;
       the select took about 1,970 cells of synthesis
     - Cell account (``u_sweep``), synthesis
   * - A clock gate on each SRAM read and write port (18)
     - The macro view charges 1.345 pJ for each edge at each clock pin
       whether the port is used or not, 5.38 mW a macro, while the bank
       ports are used in 34% to 38% of cycles and the event ports in under
       1%. Gating the enables saves nothing under this view
     - Power account, SRAM macros
   * - The header bus exit register, nine registers of each bank and one of
       the decision stage store the complement (2,136 flops)
     - Their QN inverters were free to drop (the cell account counted
       2,008 such flops); the bus's 2,309 inverters took 2.68 mW
     - Cell account, power account (``u_hdr``)
   * - Placement keeps none of its trial repairs (``GPL_KEEP_OVERFLOW``)
     - Timing-driven placement added 7,147 cells (+3.2% area), 5,499 of
       them on nets that break no limit
     - Layout growth account
   * - Hold margins 12, 5 and 5 ps after the tree, after global routing
       and in the ECO, in place of 20, 20 and 0
     - Measured gaps of each estimate against sign-off by path class
       (specification, Timing)
     - Layout growth account, hold repair gap
   * - ``hdr_in`` kept out of the repairs on estimated wires, opened to
       the ECO; the entry trunk fed by a buffer of its own
     - Release 1.2's bits had 22.6 ps or more without their hold buffer.
       In the candidates the ECO's split buffer on the first-level clock
       net delayed the entry clock by 43 ps (timing report of ``hdr_in[504]``
       at FF, candidate 5)
     - Cell account, candidate sign-off
   * - SRAM port gates behind a buffer fed one level up
     - Hung straight on the net above a leaf, the gate's 5.7 fF clock pin
       and the wire read 105 ps at SS
     - Project clock report, candidate 10
   * - Outline, bank row and channels held at release 1.2's
     - The smaller netlist sized the die 117.72 um high and moved the bank
       row, and the recovery holds the floorplan
     - Floorplan script's log, candidate 3

Two changes were tried and taken back. Splitting the tie nets into sets of
12 pins before placement (candidate 2) was undone by the placement repair,
which gives each SRAM pin its own tie cell again (576 in both). Power
recovery with ``repair_timing -recover_power 100`` after the tree
(candidate 14) changed the area by +6.5 um2 against candidate 13; the
flow's own power recovery step after global routing stops with several
corners loaded (STA-0103).

Candidates
----------

Hold buffers are the final netlist's; logic power is sign-off's
``power_mw`` less the SRAM macros.

=====  ==========================================================================  ======  ========  =====  ===========
cand.  change against the one before                                               cells   area um2  hold   logic power
=====  ==========================================================================  ======  ========  =====  ===========
1.2    release 1.2                                                                 84,596  12,299.9  2,146  23.82 mW
1      queue, update, flag and event gates, bus polarity                           82,420  12,289.1  2,750  18.60 mW
3      SRAM gates, bank and decision polarity, no placement repairs, outline held  79,456  12,296.4  4,525
5      hold margins 5, 5, 5                                                        78,835  12,252.3  3,883  19.51 mW
8      profile field gates                                                         78,789  12,191.9  4,370
9      hold margin 12 after the tree                                               78,317  12,156.9  3,819
10     entry trunk driver, ``hdr_in`` out of the repairs                           76,123  12,075.9  2,557
13     SRAM gates behind a buffer                                                  75,599  11,969.9  1,780
14     power recovery after the tree                                               75,606  11,976.4  1,775
15     entry feed halfway, ``hdr_in`` open to the ECO                              75,849  11,972.6  1,893
=====  ==========================================================================  ======  ========  =====  ===========

Candidate 15 is release 1.3. Candidates 2, 4, 6, 7, 11 and 12 were stopped
or failed before the ECO: candidate 4 (margins 5 and 21) put 3,846 hold
buffers in after global routing, candidates 6 and 7 (placement repairs kept)
stopped at the tree because the entry leaves met two nets four levels up,
candidate 11 (margin 20 after the tree) left the entry feed at 76.5 ps, and
candidate 12 is the recovery step above.

Candidate 5's SRAM power was 14.20 mW of instance power (49.73 mW in release
1.2), and with the fixed adders of the specification the block took 59.7 mW
in place of 99.5 mW.

Candidate 10's sign-off (timing, power, layout and logic groups) passed but
for the project clock report, which read 105.3 ps at SS on the SRAM gates'
clock pins; candidate 13 mended that and candidate 15 the entry feed,
whose 79.4 ps at SS left ``hdr_in[109]`` 0.7 ps short of hold in
candidate 13's ECO.

Hold buffers
------------

The candidates show what sets the hold buffer count. A 21 ps margin after
global routing, the worst gap there, put buffers on 1,971 endpoints, most of
which met hold at sign-off without them (candidate 4). With 5 ps after the
tree the estimate after global routing found 743 endpoints short, since
the two estimates differ by up to 23 ps on some paths (candidate 5). The
ECO's split of the first-level clock net moved the entry register to the
mean arrival and put 1,106 hold buffers on ``hdr_in`` (candidate 5). A
gate's clock pin on a long wire slowed the SRAM clocks (candidate 10). With
those causes mended the count is 1,893 against 2,146 in release 1.2, none on
``hdr_in``:

By where the path through each hold buffer starts (read back through the
hold buffers and the port buffer to the first other driver):

===============================  ===========  ============
start of the path                release 1.2  candidate 15
===============================  ===========  ============
flop                                     568         1,077
logic                                    806           489
``hdr_in``                               480             0
``desc_length``, ``desc_meter``          239           275
``scan_in``                               42            43
other ports and buffers                   11             9
total                                  2,146         1,893
===============================  ===========  ============

The paths from flops take 509 more buffers. They were not traced one by
one; the new gated branches, whose registers and their neighbours on free
leaves now differ by a gate in the clock path, are the likely cause.

The pipe and scan input chains stay: their minimum input delay is 0 from
the mean arrival in the specification, and the layout growth account found
neither the capture clock, nor the placement, nor the stitch order behind
them.

Area
----

The standard-cell area came down by 327 um2 to 11,972.6 um2, short of the
11,700 um2 that the recovery aimed at. Four attempts, each from a different
cause, reached 12,296 (gates and polarity), 12,192 (placement repairs off,
hold margins, profile field gates), 11,970 (hold at its causes) and 11,976
um2 (power recovery). What limits it: the 14,519 scan flops take 5,293 um2,
44% of the cell area, and the scan twin of each flop is 0.073 um2 larger
than the plain flop; the combinational logic and clock gates of synthesis take about
5,750 um2, and layout adds the clock tree, 1,893 hold buffers, the port
buffers and the sizing of the repairs.

What was not checked
--------------------

* Candidates other than 10 were not signed off. Their figures are read from
  the layout and the flow's logs.
* The slot gates were checked by the combining stage's testbench and the
  system bench, not proved; a module proof of the combining stage did not
  finish before.
* A hand mutation of a slot enable that uses the next slot's valid bit in
  place of the slot's own passes the combining stage's testbench, which
  makes no joins. It was not run against the system bench.
* SRAM power is the stand-in view's, so the SRAM saving is an estimate of
  that model.

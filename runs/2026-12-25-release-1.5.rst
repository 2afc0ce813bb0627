Release 1.5: monitor mode in metal
==================================

Release 1.5 adds MONITOR, CONTROL[5:2], one bit for each pipe: while a
pipe's bit is set, every valid descriptor of that pipe is forwarded, and
the charge bit, the combining stage, the banks, the events, the counters
and the sweeper behave as with the bit at 0 (specification, Monitor mode).
It is a metal-only change made with 36 spare cells on release 1.4's base
layers (specification, Monitor change in metal). The development runs are
in the monitor change run record.

Runs named here:

* ``release-1.4``: commit ``46a0bff`` cloned afresh, ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (release 1.4 record);
* ``release-1.5``: commit ``70f9e69`` cloned afresh, ``make signoff-monitor
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8``, 64 minutes;
* ``release-1.5-trial``: commit ``1553320`` cloned afresh, the same command;
* ``ci-1.5``: commit ``19326e2`` cloned afresh, ``.ci/run`` with an empty
  ``HOME``.

Result
------

``release-1.5`` rebuilt release 1.4 through its ECO, compared it with
release 1.4's hashes, made the change and ended in SIGNOFF PASS for the
change's configuration::

   base hashes: PASS        (6_final.def, .v and .spef byte for byte, .gds with its dates zeroed)
   SIGNOFF PASS saurashtra_sc-monitor: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen``, ``equiv``, ``rtl`` and ``goals`` were among the checks that
passed, and ``signoff/pending`` is empty. The change's package checks and
every project check passed and failed on its bad input, and the target
exited 0. The new checks read::

   FAIL 6_final.def: sha256 7aefb6b6... differs from the listed f49ea1c6...     (a cell moved one site, bad input)
   nets outside the patch: 79628 unchanged; patch nets: 29 changed, 36 new
   FAIL net _045161_ differs outside the patch                                    (bad input)
   special nets: PASS (42118 shapes of the first DEF on layers M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6)
   FAIL VDD V6: 322 shapes in the first DEF, 321 in the second                    (bad input)
   layers changed: 13 (M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0, ... M7 drawing 70/0)
   SPARE CHECK PASS
   bad input used_pin_moved: failed as it must
   bad input used_pin_tied: failed as it must
   16 chains, 14523 of 14639 scan flops, lengths 81 to 964, 116 spare flops off the chains
   build/handoff_monitor/MANIFEST.txt: 25 files, 70f9e691636c (tree not clean), SIGNOFF PASS saurashtra_sc-monitor: 29 passed; ...

The manifest calls the tree not clean because the run wrote its figures to
``runs/signoff.csv``, which the record's commit carries.

``ci-1.5`` ended with ``ci: 9 passed, 0 failed`` in 35 minutes, the
patched bench on the patched RTL and on its four faulty copies among them.
Its commit adds only those faulty copies to CI after ``70f9e69``.

``release-1.5-trial`` ran on the commit before the tools README. Its
change and project checks all passed, but the sign-off command refused to
start: a run of the earlier table, stopped by hand in the same folder, had
left files in ``build/signoff/saurashtra_sc-monitor``. ``release-1.5`` is a
new clone in an emptied folder.

Before and after
----------------

Figures are from ``release-1.4`` and ``release-1.5``: sign-off's
``report.json``, the project's clock report, ``make patch-paths``, the
change's checks and the patch stage's logs. The header bus figures of
``release-1.5`` were read by ``scripts/bus_figures.py`` from that run's
sign-off folder and final DEF after the run, since ``make signoff-monitor``
does not call ``make bus-figures``.

Change:

=====================================  ==================  ======================
figure                                 release-1.4         release-1.5
=====================================  ==================  ======================
spares used (clusters)                 0                   36 (6)
cells added, removed, moved, resized   none                0, 0, 0, 0
nets rerouted (``frozen``)             none                65: 36 new, 16 that lost
                                                           a pin, 13 that only
                                                           gained pins
nets outside the patch unchanged       all                 79,628
power nets below M8                    as built            unchanged, 42,118 shapes
GDS layers changed (masks)             none                13: M1 to M7, V1 to V6
router violations, antennas            0, 0                0, 0 (patch session)
DRC markers in unjudged rules          43,899              43,912
=====================================  ==================  ======================

Timing, clock and supply (sign-off unless named):

=====================================  ================  ================
figure                                 release-1.4       release-1.5
=====================================  ================  ================
setup slack func SS, TT, FF (ps)       +39.7, +313.2,    +39.7, +313.2,
                                       +366.5            +366.5
hold slack func FF, TT, SS (ps)        +10.5, +16.1,     +10.6, +16.1,
                                       +32.1             +32.1
shift setup SS (ns), hold FF (ps)      +5.63, +10.5      +5.63, +10.6
``hdr_in`` setup SS, hold FF (ps)      +265.3, +13.2     +266.1, +13.4
``hdr_out`` setup SS, hold FF (ps)     +302.5, +49.1     +301.8, +48.9
crossing setup SS, hold FF (ps)        +357.4, +49.3     +357.1, +49.3
paths through the patch, setup SS      none              +129.9 (func)
paths through the patch, hold FF       none              +50.1 (func and
                                                         shift)
clock slew TT (sign-off, ps)           36.0              36.7
clock slew worst pin SS, TT, FF        53.2, 44.2, 41.3  53.2, 44.2, 41.3
(project clock report, ps)
configuration gate leaf 0, leaf 3,     40.9, 44.7        52.7, 47.3
slowest pin at SS (flow, ps)
flop skew SS, project report (ps)      40.1              40.2
sign-off skew, port skew (ps)          106.2, 18.4       106.4, 18.3
clock latency SS (ps)                  248.7             248.8
power on the workload at SS (mW)       59.09             59.09
logic power (mW)                       18.90             18.90
static drop (worst rail)               1.50%             1.50%
SLVT share                             5.6%              5.6%
coverage lines, branches               100%, 98.1%       100%, 98.1%
mutants all, control                   28/30, 17/20      28/30, 16/20
RTL points on random cycles            401 of 45,531     400 of 45,543
RTL simulation of the bench (s)        28.3              24.9
whole run (min)                        80                64
=====================================  ================  ================

Every sign-off slack is that of release 1.4 within 0.1 ps: the worst paths
are the bank queues' join paths, as before, and the ten worst setup paths
at SS read the same (37.3 ps first, ``make worst-paths`` with sign-off's
extraction). The project's clock report reads the same worst pins; the
MONITOR flops' leaves rose by 11.8 and 2.6 ps and stay under the 55 ps mark,
and sign-off's slowest pin at TT is MONITOR[2]'s (36.7 ps). The mutants
draw on the patched copy caught 16 of 20 in control logic against 17 of
20 in release 1.4 (bar 14); it placed none in the MONITOR logic, and the
four faulty copies of ``make monitor-bench-bad`` each fail their run. The
13 DRC markers added lie in two rules that the command does not judge
(M4.S.5 +2, V5.M6.AUX.2 +11).

Spares and nets
---------------

=============  =====================================================
cluster        cells used
=============  =====================================================
``spare_c50``  MONITOR[0] and [1]: 2 SDFHx1, 3 NOR2, AOI21, INV,
               NAND2, OAI21; BUFx2 and XOR2x2 north (11)
``spare_c14``  MONITOR[2]: SDFHx1, 2 NOR2, AOI21, XOR2x2 north; read-
               back of bits 2 and 3: 2 OAI21, 2 INV (9)
``spare_c38``  MONITOR[3]: SDFHx1, 2 NOR2, AOI21, BUFx2 north (5)
``spare_c09``  read-back of bit 4: OAI21, INV (2)
``spare_c16``  read-back of bit 5: OAI21, INV; BUFx2 for
               ``!select_control`` (3)
``spare_c26``  forward terms: 2 NAND2, 2 NOR2, 2 INV (6)
=============  =====================================================

The table moves 126 pins. Of the 65 patch nets, 13 kept their wires and
got branches (both clock leaves, four scan-enable and data nets among
them). The routing session held 78,751 nets as special nets with
1,894,296 shapes and ended with no violation.

Scan: MONITOR[0] follows ``read_data[1]`` and MONITOR[1] follows
``read_data[0]`` on chain 6 (962 to 964 flops, inversion kept),
MONITOR[2] follows ``read_data[16]`` on chain 7 (963 to 964, now
inverting) and MONITOR[3] follows ``read_data[29]`` on chain 8 (962 to
963, no longer inverting). Shift simulation passed through all 16 chains
of the final netlist.

Paths through the patch
-----------------------

``make patch-paths`` on the final database with its own extraction, worst
path through the outputs of each group of used spares, in ps:

=============================  ==========  ========  ===========  ========
outputs                        func SS     func FF   shift SS     shift FF
=============================  ==========  ========  ===========  ========
MONITOR flops (QN)             +380.7      +50.1     +9,380.7     +50.1
hold terms                     +321.4      +50.5     +9,321.4     +50.5
drivers north                  +380.7      +128.0    +9,380.7     +128.0
read-back terms                +129.9      +90.4     +9,129.9     +90.4
forward terms                  +293.5      +128.0    +9,293.5     +128.0
=============================  ==========  ========  ===========  ========

The worst setup path through the patch is bit 5's read-back
(``u_events.count_q[6]`` to ``read_data[5]``), and the worst hold path a
MONITOR flop's scan output into its successor's scan input. The largest
slew at a used spare's output is 216.1 ps at SS (MONITOR[2]'s QN, 320 ps
allowed).

Package
-------

``make signoff-monitor`` wrote both packages, and the change's manifest
marks each file against release 1.4's: the GDS, netlist, parasitics,
timing views, scan chain list and spare cell map differ; so do both SDCs,
whose port budgets now count from another register nearest the mean
clock arrival (``u_combine.g_queue[2].slot_bytes_q[113]`` in place of
``g_bank[7].u_bank.p2_word[7]``); the abstract lists the supply pins
in another order, and its lines are the same. The audit reports, the
library files and the macro note are the same. The layout picture
``doc/layout_monitor.png`` is drawn from this run.

Not run
-------

The mutant and polarity proofs, the cell and power accounts, the gate
report and the bank queue check concern release 1.4's RTL and layout,
which the change leaves, and ``make signoff-monitor`` does not run them.
The base configuration was not signed off again: its inputs are those of
release 1.4, whose run stands.

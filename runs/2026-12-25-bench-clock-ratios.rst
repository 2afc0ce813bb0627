Bench at any clock ratio: development runs
==========================================

Release 1.6 changes the testbench and the model only, so that they judge
the block at a core period from 0.8 to 1.25 ns with ``reg_clk`` at 4.0 ns,
from any start phase between the clocks and with ``reg_clk`` drifting. The
RTL, the flow, the layouts and both sign-off configurations are release
1.5's. These runs took the release 1.5 bench to commit ``732cc52``. Unless
named otherwise they ran in the development build in the project's
simulator, and the sign-off runs used ``--only`` in folders of their own.

Release 1.5's bench at other periods
------------------------------------

Release 1.5's bench on the base RTL, and its patched bench on the patched
RTL, were run at ``+period_ns=0.833`` and ``1.25`` in the project's
simulator and in sign-off's Verilator build of the release 1.5 run. Both
simulators agreed. ``workload`` passed at both periods, and so did the
cycle-exact port comparison in every run: the model follows both
synchronizers, and with no two edges meeting it predicts the port in any
phase. The timed tests stopped instead::

   registers 0.833: meter access landed 4 cycles before the refill of 0f5, wanted 5
   registers 1.25:  watchdog: the test did not finish
   refill 1.25:     meter access landed -38 cycles before the refill of 0c8, wanted -37
   bypass 0.833:    meter access landed -1 cycles before the refill of 39b, wanted 1
   storm 0.833:     full queue loaded in banks 01111111 only
   storm 1.25:      meter read of bank 3 in cycle 3145 is not beside a refill
   reset_port 0.833 (patched): after a port reset during a write: slot 0 valid 1111 forward 0000 under MONITOR 0011

Each timed test took one decode delay from a single calibration and chose
its meters by ``& 3``, which holds only while four core cycles fit
exactly in one ``reg_clk`` cycle. The ``reg_ack expected 1 seen 0`` stop
at 2,368.3 ns in ``workload`` that the speed grade review reports did not
show in either simulator here.

Changes
-------

* Clock edges are computed from the start in whole picoseconds, so
  rounding never accumulates: ``+period_ns``, ``+phase_ns`` (the first
  rising ``reg_clk`` edge, 2.3 ns as before) and ``+drift_ppm``. Every
  ``reg_clk`` edge is kept at least 5 ps from every ``clk`` edge, so each
  synchronizer samples on a defined side. At 1.0 ns, phase 2.3 ns and no
  drift every edge falls where it did in release 1.5, and the bench drives
  exactly release 1.5's stimulus: in all twelve runs every register
  decode of the model, with its cycle and data, and the charge count
  equal release 1.5's in the project's simulator, and the workload's
  charges (30,444) in sign-off's.
* Resets last the longer of the specification's two minimum lengths:
  ``rst_n`` 32 ``clk`` and 8 ``reg_clk`` cycles (40 ``clk`` cycles at
  0.8 ns), ``reg_rst_n`` 64 ``reg_clk`` and 160 ``clk`` cycles.
* Each timed access predicts its decode cycle from the ``clk`` edges up to
  the rising ``reg_clk`` edge that takes it, with a fixed part measured
  once. Meters are chosen as before where the port reaches them, and else
  the next one in sweep order that it reaches; tests that needed another
  sweep phase lengthen a core reset by a cycle a round, as before, for up
  to eight rounds, with at most 16 profile changes a round so that the
  carried credit stays below the burst.
* Every timed test names the distances it aims at, counts where each
  access landed, prints the table and fails on a distance never hit. The
  check that an access landed where it was aimed stays.
* The register port is checked by transaction: read data against the
  model's, in order; completion; no ``reg_ack`` without a transfer;
  ``reg_rdata`` 0 outside ``reg_ack`` and on a write; the request held
  until ``reg_ack``; and ``reg_ack`` within the window of the
  specification (Register access, Port timing). The cycle-exact comparison
  of ``reg_ack``, ``reg_rdata`` and ``event_irq`` stays on in every run;
  ``+port_exact=0`` turns it off for the first two signals.
* Descriptors driven from a time that ``reg_clk`` woke are held until
  ``clk`` is low, and a wait for ``event_irq`` lasts until it also holds a
  quarter as many ``reg_clk`` cycles as ``clk`` cycles.
* The monitor bench patch is carried onto the new bench: its descriptor
  scripts start on a low ``clk`` phase, the MONITOR writes are planned to
  decode in each cycle from t to t+4 of a descriptor (``monitor set`` and
  ``monitor clear``, four hits each), and its comparison passes release
  the core reset in the ``clk`` cycle that makes the closing CONTROL write
  decode at a fixed cycle, so every pass lands in the same cycles at any
  ratio.

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's simulator returned the present time without its fraction of
  a nanosecond inside a function, which stopped every timed test at
  1.0 ns. The clock sources now keep the time of the latest edge.
* A descriptor set while ``clk`` was high was overwritten at the falling
  edge before any rising edge took it, so single sends from a ``reg_clk``
  edge were lost at other ratios (``2 events after the wrap`` in
  ``refill``, ``event_irq low with one event queued`` in ``events`` at
  0.8 ns, slot 0 of the patched ``reset_port``).
* At 0.8 ns one round of the profile change test reached all 40
  distances, and its carried credit passed the profile's burst. A round
  now places at most 16.
* At ratios other than four the second fractional read of ``refill`` could
  land a sweep late (258 refills between the reads). It is now timed like
  the first wherever an edge reaches its cycle, and otherwise placed right
  after the 256th refill, whose distance is counted but not aimed.
* The transaction check read the model's port outputs at the rising edge,
  where the model's blocking assignments race with it. It takes them at
  the falling edge before.
* The first version started ``reg_clk`` with a rising edge at 0.3 ns, where
  release 1.5's first rising edge came at 2.3 ns (its first toggle waited
  a half period), and it added processes ahead of the traffic driver. Each
  run at 1.0 ns then drove other stimulus: the workload made 36,735 charges
  in sign-off's simulator against 30,444, and sign-off's power on the same
  layout read 61.35 mW against 59.09 mW (``release-1.6-trial`` in the
  release record). The start phase, the order of the processes, a race at
  the reset release (the reset waited 300 ns and then a falling ``clk``
  edge, which at 1.0 ns falls at 300 ns) and the meter choices were put
  back as release 1.5 had them.
* With the stimulus put back, the reach scans of ``registers`` and
  ``bypass`` counted the ``clk`` edges up to each candidate edge one by
  one, hundreds of times per access. ``make signoff`` of commit
  ``546661a`` passed (``release-1.6-second`` in the release record), but
  its bench took 38.5 s of simulator time (``registers`` 11.1 s against
  2.5 s before), 1.5 s under the 40 s that sign-off allows the runs
  together. The edges are now counted in closed form: 25.6 s for the base
  bench and 28.2 s for the patched one in ``--only bench`` runs, with every
  register decode at 1.0 ns still equal to release 1.5's.

Runs
----

``make bench-matrix`` ran all twelve runs of both benches at ten clock
points, 240 runs, six at a time::

   side     point                    workload  refill     storm     registers ...
   base     1.0ns_phase2.3           pass 4.2  pass 13.4  pass 6.8  pass 5.3   ...
   base     0.833ns_phase1.45        pass 5.0  pass 16.7  pass 6.9  pass 9.7   ...
   base     1.25ns_phase2.2          pass 4.4  pass 14.1  pass 7.3  pass 4.3   ...
   base     0.9ns_phase0.6_drift150  pass 4.3  pass 17.1  pass 7.6  pass 7.2   ...
   monitor  1.0ns_phase2.3_drift100  pass 4.4  pass 14.4  pass 7.1  pass 5.9   ...
   240 runs, 0 failed, 223 s on 6 jobs, 1319 s of runs

The points are 1.0 ns at phases 2.3, 1.1 and 2.7 ns; 0.833 ns at 0.3,
1.45 and 3.1 ns; 1.25 ns at 0.3 and 2.2 ns; 0.9 ns at 0.6 ns with 150 ppm
of drift; and 1.0 ns at 2.3 ns with 100 ppm. At 100 ppm the ``reg_clk``
edges slide by 0.4 ps a cycle, about 2 ns over a 20 us run, so every
phase relation is passed. The base bench also passed at 0.8 ns and with
``+port_exact=0`` at 0.833, 1.0 and 1.25 ns. In the 36 base runs at
0.833 ns, 36,389 of 37,941 acknowledged transfers (96%) were held to the
window; the rest followed a reset or waited for the initialization sweep,
and 135 were cut by a port reset.

Bad inputs (``make bench-bad``)::

   ack_late (reg_ack one reg_clk cycle late, +port_exact=0, 1.0 ns):
     reg_ack of the write of 001 at reg_clk edge 8685, outside its window 8684 to 8684
   no_recalibration (edges to the take counted once, 0.833 ns, bypass):
     bypass write: distance 7 never hit
   ack_drop_late (core acknowledge cleared one clk cycle late):
     all twelve runs at 1.0 ns pass; registers at 1.25 ns, phases 2.2 and 0.3: reg_ack expected 1 seen 0

``ack_late`` passes the window while transfers follow each other, since
the late ``reg_ack`` also moves the edge from which the next take is
counted; the first transfer that starts from an idle port fails.
``ack_drop_late`` is the crossing fault that the runs at the ratio of four
cannot show: the late clear still comes before the next rising
``reg_clk`` edge while four ``clk`` cycles fit in one ``reg_clk`` cycle,
so no period up to 1.0 ns shows it, with or without drift. The four
faulty copies of the patched RTL still fail their runs
(``make monitor-bench-bad``).

Checks before and after
~~~~~~~~~~~~~~~~~~~~~~~

``make check-counts`` counts every condition that ends in a failure each
time it is evaluated, in release 1.5's bench (commit ``7317771``) and in
this one, both at 1.0 ns. "Per cycle" are the comparisons in the
testbench's clocked blocks, "other" the checks in the tests. The stimulus
is release 1.5's, so the counts differ only by the added checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Per cycle, 1.5
     - Per cycle, 1.6
     - Other, 1.5
     - Other, 1.6
     - Reason for the difference
   * - workload
     - 82,377
     - 96,322
     - 3,923
     - 3,923
     - transaction checks on each ``reg_clk`` edge and transfer
   * - refill
     - 1,029,582
     - 1,173,209
     - 8,561
     - 8,582
     - transaction checks; the placement guard of a timed access, counted
       on each edge it waits (21)
   * - storm
     - 280,077
     - 324,024
     - 8,883
     - 8,883
     - transaction checks
   * - registers
     - 222,222
     - 259,483
     - 10,247
     - 10,357
     - transaction checks; placement guard (110)
   * - ecc
     - 242,802
     - 282,161
     - 10,033
     - 10,033
     - transaction checks
   * - events
     - 87,027
     - 101,184
     - 2,831
     - 2,831
     - transaction checks
   * - bypass
     - 104,382
     - 120,529
     - 2,900
     - 4,754
     - transaction checks; placement guard (1,854)
   * - reset_core
     - 129,942
     - 150,072
     - 5,054
     - 5,054
     - transaction checks
   * - reset_port
     - 200,337
     - 229,367
     - 4,145
     - 4,145
     - transaction checks
   * - reset_both
     - 155,847
     - 178,204
     - 2,234
     - 2,234
     - transaction checks
   * - random, seed 1
     - 176,757
     - 205,187
     - 6,314
     - 6,314
     - transaction checks
   * - random, seed 2
     - 168,702
     - 195,898
     - 6,101
     - 6,101
     - transaction checks

No condition of the release 1.5 bench was taken out, and the distance and
transfer reports at the end of each run add their checks outside these
counts. The patched bench gains in the same way, and in ``registers``
(2,612 more other checks) for the planned MONITOR writes; its ``storm``
has 5 fewer, since each comparison pass now starts from a planned core
reset release instead of a wait for ``reg_clk``. The patched bench's old
check that the MONITOR writes fell among the descriptors is replaced by
the stronger check that each decodes in its planned cycle.

Sign-off's function checks
--------------------------

The release runs hold the sign-off figures of the final bench (release
1.6 record). Before the stimulus was put back, the bench of commit
``a2ae5b7`` ran ``signoff run ... --only
lock,design,bench,coverage,mutants,gatesim`` for both configurations::

   saurashtra_sc:         bench 16 of 16, coverage lines 100 % and branches 98.077 %, gatesim 24 of 24,
                          mutants all 28 of 30 and control 17 of 20 caught
   saurashtra_sc-monitor: bench 16 of 16, coverage lines 100 % and branches 98.077 %, gatesim 24 of 24,
                          mutants all 28 of 30 and control 17 of 20 caught

The survivors were release 1.4's five (20, 21, 98, 108, 110) in both.
Release 1.5's run of the monitor configuration caught 16 of 20 control
mutants: mutant 105 (a slot enable of the combining stage held on)
survived there and was proved equivalent here, and its replacement 113 was
caught. No mutant of the default draw lies in the MONITOR logic
(``u_regs.monitor``, its CONTROL read-back and the forward term of
``u_decide``), in release 1.5's draw or in these, since the draw comes
from the RTL's text; the four faulty copies of the patched RTL stay as the
test of that logic.

Open
----

* The window assumes that the edges never meet. No run models a
  synchronizer that resolves late, so the window's metastability cycle is
  stated, not simulated.
* The port reset sweeps of ``reset_port`` count their delays in core
  cycles, as before, so at 1.25 ns they cover fewer ``reg_clk`` cycles of
  a transfer; each outcome is still required.
* ``make monitor-bench`` and ``make monitor-bench-bad`` run at 1.0 ns; the
  other clock points of the patched bench run in ``make bench-matrix``.

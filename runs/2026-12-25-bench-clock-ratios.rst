Bench at any clock ratio: development runs
==========================================

Release 1.6 changes the testbench and the model only, so that they judge
the block at a core period from 0.8 to 1.25 ns with ``reg_clk`` at 4.0 ns,
from any start phase between the clocks and with ``reg_clk`` drifting. The
RTL, the flow, the layouts and both sign-off configurations are release
1.5's. These runs took the release 1.5 bench to commit ``8306d11``. Unless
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
  rising ``reg_clk`` edge, 0.3 ns as before) and ``+drift_ppm``. Every
  ``reg_clk`` edge is kept at least 5 ps from every ``clk`` edge, so each
  synchronizer samples on a defined side. At 1.0 ns, phase 0.3 and no
  drift every edge falls where it did in release 1.5.
* Resets last the longer of the specification's two minimum lengths:
  ``rst_n`` 32 ``clk`` and 8 ``reg_clk`` cycles (40 ``clk`` cycles at
  0.8 ns), ``reg_rst_n`` 64 ``reg_clk`` and 160 ``clk`` cycles.
* Each timed access predicts its decode cycle from the ``clk`` edges up to
  the rising ``reg_clk`` edge that takes it, with a fixed part measured
  once. Meters are chosen from the edges the port can reach, and tests
  that needed another sweep phase lengthen a core reset by a cycle a round,
  as before, for up to eight rounds.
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
  ``clk`` is low, and waits for ``event_irq`` count ``reg_clk`` cycles.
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
  distances, and its carried credit passed the profile's burst. The
  starting credits are now drawn below 50,000 bytes and 300 packets.
* At ratios other than four the second fractional read of ``refill`` could
  land a sweep late (258 refills between the reads). It is now timed like
  the first wherever an edge reaches its cycle, and otherwise placed right
  after the 256th refill, whose distance is counted but not aimed.
* The transaction check read the model's port outputs at the rising edge,
  where the model's blocking assignments race with it. It takes them at
  the falling edge before.

Runs
----

``make bench-matrix`` ran all twelve runs of both benches at ten clock
points, 240 runs, five at a time::

   side     point                    workload  refill     storm     registers ...  total s
   base     1.0ns_phase0.3           pass 3.6  pass 12.7  pass 5.4  pass 3.9   ...  60
   base     0.833ns_phase1.45        pass 3.0  pass 12.5  pass 6.1  pass 3.7   ...  57
   base     1.25ns_phase2.2          pass 3.5  pass 15.2  pass 6.0  pass 3.4   ...  56
   base     0.9ns_phase0.6_drift150  pass 3.6  pass 14.9  pass 5.9  pass 4.1   ...  63
   monitor  1.0ns_phase0.3_drift100  pass 3.2  pass 12.7  pass 5.8  pass 3.1   ...  51
   240 runs, 0 failed, 227 s on 5 jobs, 1130 s of runs

The points are 1.0 ns at phases 0.3, 1.1 and 2.7 ns; 0.833 ns at 0.3,
1.45 and 3.1 ns; 1.25 ns at 0.3 and 2.2 ns; 0.9 ns at 0.6 ns with 150 ppm
of drift; and 1.0 ns at 0.3 ns with 100 ppm. At 100 ppm the ``reg_clk``
edges slide by 0.4 ps a cycle, about 2 ns over a 20 us run, so every
phase relation is passed. The base bench also passed at 0.8 ns and with
``+port_exact=0`` at 0.833, 1.0 and 1.25 ns. In the twelve base runs with
``+port_exact=0`` at 0.833 ns, 12,145 of 12,651 acknowledged transfers
(96%) were held to the window; the rest followed a reset or waited for the
initialization sweep, and 47 were cut by a port reset.

Bad inputs (``make bench-bad``)::

   ack_late (reg_ack one reg_clk cycle late, +port_exact=0, 1.0 ns):
     reg_ack of the write of 001 at reg_clk edge 8686, outside its window 8685 to 8685
   no_recalibration (edges to the take counted once, 0.833 ns, bypass):
     bypass write: no reg_clk edge places an access 1 cycles before the refill of 2f6
     bypass write: distance 1 never hit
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
testbench's clocked blocks, "other" the checks in the tests:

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
     - 96,401
     - 3,923
     - 3,927
     - transaction checks each ``reg_clk`` edge; distance and transfer
       reports at the end
   * - refill
     - 1,029,582
     - 1,175,175
     - 8,561
     - 8,723
     - as workload; the placement check of a timed access, counted on
       each edge it waits (247), less 85 edges waited by transfers
   * - storm
     - 280,077
     - 333,787
     - 8,883
     - 9,288
     - as workload; the transfers' time-out check, counted on each edge a
       transfer waits, ran 405 more times
   * - registers
     - 222,222
     - 264,594
     - 10,247
     - 10,627
     - as refill (380 edges waited by the profile changes)
   * - ecc
     - 242,802
     - 282,172
     - 10,033
     - 10,033
     - transaction checks
   * - events
     - 87,027
     - 100,923
     - 2,831
     - 2,831
     - transaction checks
   * - bypass
     - 104,382
     - 108,317
     - 2,900
     - 4,023
     - as refill (1,123 edges waited); the run ends at 24.5 us instead of
       26.3 us, so fewer cycles are compared
   * - reset_core
     - 129,942
     - 151,084
     - 5,054
     - 5,095
     - transaction checks; distance and transfer reports
   * - reset_port
     - 200,337
     - 229,853
     - 4,145
     - 4,165
     - as reset_core
   * - reset_both
     - 155,847
     - 170,460
     - 2,234
     - 2,270
     - as reset_core
   * - random, seed 1
     - 176,757
     - 205,075
     - 6,314
     - 6,309
     - transaction checks; the added processes of the clock sources give
       the test's process another random stream, so its transfers waited
       5 edges fewer in all
   * - random, seed 2
     - 168,702
     - 195,171
     - 6,101
     - 6,071
     - as random, seed 1 (30 edges fewer)

No condition of the release 1.5 bench was taken out. The patched bench
gains in the same runs, and in ``registers`` (2,882 more) and ``storm``
(478) for the planned MONITOR writes and comparison passes. The patched
bench's old check that the MONITOR writes fell among the descriptors is
replaced by the stronger check that each decodes in its planned cycle.

Sign-off's function checks
--------------------------

``signoff run signoff/saurashtra_sc.toml --only
lock,design,bench,coverage,mutants,gatesim`` on the new base bench::

   PASS  bench        16 of 16 items passed (rtl_simulation_s 32.5, other runs beside it)
   PASS  coverage     lines 100 %, branches 98.077 % (204 of 208)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      all 28 of 30 caught, control 17 of 20 caught

The survivors are release 1.4's five (20, 21, 98, 108, 110), with the
same proved and set-aside mutants. The same checks of
``signoff/saurashtra_sc_monitor.toml`` on the patched bench and RTL::

   PASS  bench        16 of 16 items passed (rtl_simulation_s 26.7)
   PASS  coverage     lines 100 % (681 of 681), branches 98.077 % (204 of 208)
   PASS  gatesim      24 of 24 items passed (grafted synthesis and the changed layout)
   PASS  mutants      all 28 of 30 caught, control 17 of 20 caught

Release 1.5's run of that configuration caught 16 of 20 control mutants:
mutant 105 (a slot enable of the combining stage held on) survived there
and is proved equivalent here, and its replacement 113 is caught. The
survivors are the base's five. No mutant of the default draw lies in the
MONITOR logic (``u_regs.monitor``, its CONTROL read-back and the forward
term of ``u_decide``), in release 1.5's draw or in this one, since the draw
comes from the RTL's text; the four faulty copies of the patched RTL stay
as the test of that logic. The bench costs about 9% more
simulator time than release 1.5's in the same load (refill 14.1 s against
12.9 s in sign-off's simulator), most of it in the transaction check and
the clock sources.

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

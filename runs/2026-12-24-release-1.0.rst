Release 1.0: hold repair, crossing, clock transition and the package
=====================================================================

This pass works on the signed-off layout of the second pass (second pass
run record) under the revised limits: a planned size of 53,000 cells and a
die of at most 28,227 um2. It moves the hold repair to its cause, ends the
register port's crossing at a few dozen flops, puts a transition limit on
the clock network, and builds the hand-off package in the sign-off run.

Runs named here:

* ``second-pass``: the recorded run of commit ``a88680b`` (second pass run
  record), the "before" of every table;
* ``ab-restitch``: the clock tree stage alone, rerun on a placement of the
  frozen RTL's netlist (commit ``80d0b12``) with the scan reorder of commit
  ``35c654f`` added, threads pinned at 4;
* ``dev-1``: the flow and ``make signoff`` (not recorded) in a working tree
  at commit ``9f3c056`` plus the port-net fix, used to find faults;
* ``release-1.0``: commit ``cf0ebb2`` cloned afresh, ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8``, 64 minutes.

Hold repair at its cause
------------------------

The worst fifty SI hold paths at FF before repair (placement parasitics,
the flow's constraints with ``scan_en`` free) all ran between two flops on
different clock-tree leaves, 33 of them between two gated branches:

.. list-table::
   :header-rows: 1

   * - Worst 50 SI paths at FF
     - Median
     - Range
   * - Launch clock latency (early)
     - 131.0 ps
     - 129.7 to 140.2
   * - Capture clock latency (late)
     - 163.1 ps
     - 157.2 to 173.5
   * - Clock reconvergence credit
     - 6.2 ps
     - 6.2 to 10.3
   * - Clock to QN
     - 37.5 ps
     - 32.0 to 41.5
   * - Wire to SI
     - 0.1 ps
     - 0.0 to 0.2
   * - SI hold time
     - 7.1 ps
     - 5.4 to 8.3
   * - Slack
     - -0.3 ps
     - -5.0 to 1.4

The flops are close and the data path is one QN pin and a wire, so the
path loses on the clock alone: the 5% derate acts on the whole clock path
below a branch point near the root, and the two leaves differ by some
15 ps more. Over all 14,452 links, 8,605 crossed leaves, with a median
slack of 19.3 ps against the flow's 20 ps hold margin, while the 5,847
links within one leaf had a median of 27.8 ps and only 51 under 20 ps.

The chains are now reordered after the tree (``flow/scan_restitch.tcl``).
Each chain keeps its flops, ports and length, and its flops are grouped by
leaf in the order in which the chain first reached each leaf. Where a link
still crosses leaves, SI is taken from the inverter that already follows
the previous flop's QN, if there is one, which adds a gate's delay without
a cell. The functional hold margin (20 ps in the flow) and the 16 chains
stay as they were.

.. list-table::
   :header-rows: 1

   * - Same placement (``ab-restitch``)
     - Before
     - After
   * - Links across leaves
     - 8,606
     - 968, 635 of them through an inverter
   * - SI pins under 20 ps at FF
     - 4,633
     - 275
   * - Hold endpoints repaired after the tree
     - 5,351
     - 1,010
   * - Hold buffers inserted after the tree
     - 5,777
     - 1,467
   * - Scan link length (sum of distances)
     - 35.6 mm
     - 38.4 mm

On the new netlist the reorder took the leaf crossings from 8,433
to 913 (598 through an inverter). What is left of the
repair is mostly on functional inputs: the 576 ``hdr_in`` and the pipe
inputs, whose input hold of 0 ps is counted from the mean register arrival
while their entry flops sit on late leaves, and on the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``second-pass``
     - ``release-1.0``
   * - Hold buffers inserted after the tree
     - 5,777
     - 2,699 (and 2 in the ECO)
   * - Placed cells
     - 86,806
     - 83,667
   * - Power on the workload at SS
     - 99.4 mW
     - 99.7 mW
   * - Hold slack, func, FF
     - +17.1 ps
     - +10.0 ps
   * - Hold slack, func, SS
     - +42.2 ps
     - +36.2 ps
   * - Setup slack, func, SS
     - +46.8 ps
     - +32.3 ps

The release also carries the clock transition limit and the command
registers, so its column is not the reorder alone; ``ab-restitch`` is.
The setup slack at SS fell mostly with the tree built for the transition
limit, which gave the worst path (inside a bank, from one gated branch to
another) a later launch.

Register port crossing
----------------------

``second-pass``'s exception audit put 6,900 endpoints under exceptions, of
which 1,689 in each mode under the 1 ns bound from ``reg_clk`` to ``clk``:
the hold registers fed the profile table, the configuration group and the
counters directly. The register block now copies them into 45 command
flops on the synchronized request and decodes from the copy a cycle later
(specification, Register access). The model moved with it, and its
interrupt level, which took a CONTROL write in the cycle of its decode,
now takes the enable of the cycle before, as the RTL always did; five
bench runs caught that once the later decode put a ``reg_clk`` edge into
the gap. ``release-1.0`` times 328 endpoints under exceptions, 46
a mode from ``reg_clk`` to ``clk`` (specification, Timing exceptions).

Clock transition limit
----------------------

Both SDCs set ``set_max_transition -clock_path 60`` (specification, Clock
transition). Read by the clock report at SS, ``second-pass``'s final layout
had 195 clock pins over it. In ``release-1.0`` the worst clock pin saw
58.4 ps at SS, 46.4 ps at TT and 44.0 ps at FF, in
both modes. The sign-off command does not judge this limit (it reads
propagated clock pins against the Liberty limit), so the project's clock
report is the check, and it failed on its bad input, a copy of the
database with the most loaded leaf driven by a BUFx2.

Faults found on the way
-----------------------

* Bank 3's west-facing pins: with the new netlist's channel width, the
  router left 352 markers at its pin edge, and 313 with the pin edge put on
  the 48 nm track grid. Placed with its far edge on the 0.432 um grid, as
  banks 5 to 7 are, it routed with none.
* ``hdr_out[361]``: placement drove it from an inverter, and the port
  buffer step left the inner net under the port's name. Sign-off's reader
  joined it to the port, and ``dev-1`` failed structure, equivalence, the
  RTL check, gate simulation, power and drop on the loop. The step now
  renames such a net; ``structure``, ``equiv``, ``rtl`` and ``gatesim`` passed
  on the rebuilt layout before the release run.

Sign-off of record
------------------

The run ended ``SIGNOFF PASS saurashtra_sc: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and wrote 16 figures to
``runs/signoff.csv``. Lines from its report::

  slack setup/func/SS     0.03231 ns, g_bank[5].u_bank.c_from_w -> g_bank[5].u_bank.w_byte_changed
  slack hold/func/FF      0.009987 ns, desc_length[1] -> u_decide.input_length_q[1]
  slack setup/shift/SS    5.5581 ns, reg_req -> u_bridge.hold_wdata[18]
  clocks slew/func/TT     34.794 ps (at most 60), 0 of 14529 pins over
  clocks port_skew/func/SS/clk  0.015547 ns (at most 0.05)
  ir drop/VDD             2.4905 % (at most 3), 15.7 mV at output1091 (22.626, 72.09)
  ir drop/VSS             2.5127 % (at most 3), 15.8 mV at output1105 (22.626, 73.98)
  power total             99.71 mW on the run test=workload, mode func, corner SS
  rtl                     not a full proof: 456 of 45513 compare points rest on 20000 random cycles
  mutants                 all 28 of 30, control 18 of 20; survivors 18, 20, 97, 106
  drc                     0 markers judged; 39993 markers lie in 14 rules that stock blocks break too

The project's own checks in the same target all passed, and each bad input
failed as it must: the audit of all seven netlists (SLVT share 3.2% at the
end), the three package checks (largest view difference 0.79 ps at SS,
0.47 at TT and FF; both SDCs read alone with no message and no
unconstrained port), the floorplan check, scan shift through all 16 chains
of the final netlist (no mismatch), the four-state reset check on the RTL
and on the final netlist, the clock report in both modes at SS, TT and FF
(16,133 of 16,133 clock pins read; skew of the ``clk`` flops 32.8 ps at SS)
and its two bad inputs, and the manifest, whose tree line names only
``runs/signoff.csv``, rewritten by ``--record``.

The static drop rose from 1.51% and 1.68% to 2.49% and 2.51%. Its worst
point is a column of ``hdr_out`` port buffers between banks 0 and 1, far
from their pins on the east edge: the placer spreads the header bus's
pass-through registers along the bus, so that 245 entry flops stand in the
east half and 327 exit flops in the west half. The second pass had the
same spread (522 entry flops in the east half). Every bit meets its
budgets, and the placement of these registers is left open.

Not checked: the SRAM views are typical only, so their timing and power
are estimates; DRC ran on the windows that the command draws; the clock
transition limit is judged by the project's report, not by the command.

Second pass: routing, grid, clock pins and drop
===============================================

The first full pass left seven sign-off checks failing (first full pass
run record). This pass mends their causes in the layout scripts and
constraints, judges each change with a partial sign-off run on the routed
block, and ends with the whole run from a clean checkout, recorded with
``--record``. The RTL is unchanged since its freeze.

Runs named here:

* ``trial-1``: layout scripts and constraints as in commit ``7e5fe93``,
  but with the port buffer step as it stood before that commit, judged by
  ``signoff run --only drc`` and ``--only routing,clocks,slack,electrical,
  gatesim,power,ir,grid,macros,placement``;
* ``trial-2``: scripts as in commit ``1fa2734``, judged by
  ``--only drc`` and ``--only power,ir,routing``;
* ``release``: commit ``a88680b`` cloned afresh, ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8``.

``trial-2`` and ``release`` ran the same scripts, and their flow logs agree
line for line in the figures below.

Causes and changes
------------------

Bank 4 pin edge
~~~~~~~~~~~~~~~

The cause and the tested fix are in the bank 4 pin access run record. The
east half of the bank row is now placed at offsets snapped to 0.432 um
from the east core edge, which puts bank 4's pin edge at x = 152.064 um,
on the 48 nm M5 track grid, and the event macro follows it at 18.36 um or
more. Detailed routing then ended with 0 violations in every run of this
pass, against 320 in the first.

Grid DRC (M6.W.2, V7.M7.EN.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every marker lay on a via stack from an M8 strap down to an M5 strap. The
grid joined M5 to M8 directly, so the stack's M6 landing was the crossing
of the 0.12 um M5 strap with the 1.6 um M8 strap: an M6 shape 54 nm wide
and 1.536 um tall, where the deck allows 640 nm (M6.W.2), and an M7 landing
of the same size whose V7 lacked 11 nm of enclosure on two sides
(V7.M7.EN.1). The core grid now has M7 straps (0.544 um pairs every
10.8 um, on the M7 tracks) between M6 and M8, and each via layer joins only
its two neighbours, M6-M7 and M7-M8 at a 78 nm cut pitch. ``trial-1`` DRC:
none of the 132 markers, and no marker in a rule that stock blocks keep.

Clock-pin slew
~~~~~~~~~~~~~~

An SRAM clock pin loads 25 fF (Liberty), as much as some fifty register
clock pins, and the first pass hung each pin on the nearest register leaf,
whose driver was sized for its flops alone. Each of the 18 pins now has a
buffer of its own, of the same cell as that leaf's driver and fed from the
driver's input net, so the pin stays as many buffers deep as the leaf's
flops. ``trial-1`` clocks: no pin over 60 ps at TT (112.8 ps and 201 pins
before). In ``release`` the worst clock pin saw 36.3 ps at TT, and the
project's clock report gives the SRAM pins a mean arrival of 278.4 ps at SS
against 267.0 ps for the flops.

Flow timing of scan_en
~~~~~~~~~~~~~~~~~~~~~~

The scan outputs are gated with ``scan_en`` since the end of the first
pass. With ``scan_en`` left free in the flow (``SCAN_EN_FREE``), the gates
made paths from ``scan_en`` through its buffer tree to every ``scan_out``,
and to ``scan_out[15]`` from ``clk`` to ``reg_clk`` under the 1 ns crossing
bound: -1.34 ns after the tree, chased by the repair with 46,000 resizes.
No mode has these paths, since ``scan_en`` is constant in both, so the
functional constraints drop them under ``SCAN_EN_FREE`` only. After the
tree the repair then ended at +22.2 ps setup and +20.0 ps hold.

Port buffers
~~~~~~~~~~~~

``trial-1`` electrical failed ``port_buffers``: the 16 scan outputs were
driven by their AND gates, since placement buffers only the functional
outputs. The port buffer step before the tree now also buffers every output
whose driver is not a buffer. Each ``scan_out`` is now driven by its own
``BUFx2``.

Static drop
~~~~~~~~~~~

``trial-1`` was the first run with a power figure (99.3 mW on the workload
at SS), and its drop check failed at the macros: 4.66% on VDD and 4.99% on
VSS at banks 7 and 0, about 2.4% at the other banks, 2.35% at the worst
standard cell. The new M7 straps, 10.8 um apart, crossed no edge bank, and
the other banks had one M7 pair and three M6 pairs to take 4.8 mA each from
0.12 um M5 straps (3.9 ohm/um). The macro grid now carries 0.216 um M5
straps every 2.16 um, M6 straps every 5.4 um and two 0.544 um M7 pairs over
each macro, joined to the M8 mesh: 24 V5, 12 V6 and 8 V7 arrays per net
over a bank, against 12, 3 and 4. ``trial-2``: 1.51% on VDD and 1.68% on
VSS, both at cells in the channel beside bank 6. DRC stayed clean and
detailed routing ended with 0 violations. The macro grid's M6 straps take
about 12% of the M6 tracks over the bank row; M6 stood at 58.5% of its
capacity after global routing.

Flow results
------------

From the ``release`` build (``NUM_CORES`` = 4), times from the flow's
logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Routing
     - Run time
   * - Clock tree, after repair
     - +22.2
     - +20.0
     - latency 252.5 to 265.3 ps, 12.8 ps skew (tree builder's estimate)
     - 0:58
   * - Global route, after repair
     - +30.0
     - +20.0
     - no overflow; 45 gcell edges over the adjusted capacity, all with
       free tracks
     - 0:32
   * - Detailed route
     -
     -
     - 0 violations
     - 0:36
   * - Final report, extracted
     - +39.0
     - +12.3
     -
     - 0:13
   * - ECO
     - +39.0
     - +16.5
     - 7 nets rerouted, 0 violations
     -

The repair after the tree inserted 5,777 hold buffers, most on scan shift
paths into SI pins. The ECO found no miss at zero margin and padded 4 hold
endpoints. Utilization is 56% after the ECO.

Sign-off
--------

``release`` cloned commit ``a88680b`` into an empty folder and ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` with
``NUM_CORES`` = 4: library reduction, synthesis, the flow to the ECO's
GDS, the handoff views, the whole sign-off run and the project's own
checks. It took 68 minutes and exited 0; the sign-off command's last
check ended 3,525 s after the command started. The command's summary::

   PASS  lock  placement  size  design  structure  grid  equiv  crossings
   PASS  lvs  macros  coverage  parasitics  electrical  slack  corners  bench
   PASS  rtl  routing  power  gatesim  ir  drc  mutants  exceptions  clocks
   PASS  constrained  sdc  goals
   N/A   rebuilt  frozen  antenna  levels  faults  record
   SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

``record`` is N/A because the run wrote its 16 figures to
``runs/signoff.csv`` rather than comparing them. Figures from its report
(ps unless given):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +46.8
     - +207.7
     - +267.1
     - +42.2
     - +28.4
     - +17.1
   * - shift
     - +5525
     - +5672
     - +5750
     - +42.2
     - +28.4
     - +17.1

* Worst setup path at SS: ``g_bank[7].u_bank.c_from_w`` to
  ``w_byte_changed`` of the same bank. Worst hold at FF: a scan shift path
  into an SI pin of bank 2.
* Clocks: latency 244.6 ps at SS, skew 20.7 ps, port skew 8.4 ps at SS
  (10.6 ps at FF), worst clock-pin slew 36.3 ps at TT.
* Routing 0 violations, 0 opens, 0 shorts, nothing above M7; DRC 0 markers
  in the judged rules (39,812 in 13 rules that stock blocks also break,
  which the command does not judge), on 58 of the die's 288 windows as the
  command draws them; LVS and parasitics pass.
* Power 99.4 mW on the workload at SS, 75.7 mW of it the SRAMs' Liberty
  and stated power; drop 1.51% on VDD and 1.68% on VSS.
* 86,806 placed cells, 71,551 logic cells (size bar 159,000),
  cell area 12,486 um2, utilization 56.5%.
* Gate simulation on the synthesized and final netlists, coverage
  (100% lines, 98.6% branches) and mutants (28 of 30, control 17 of 20)
  pass.

The project's own checks in the same target, on the same layout:

* cell audit of every stage: PASS at 3_place, 4_cts, 5_route, 6_final and
  the ECO's 6_final;
* floorplan: die 237.6 x 118.8 um, starting utilization 51.53%, 16 scan
  chains; PASS, and FAIL on the placement with bank 0 turned round;
* scan shift through all 16 chains of the ECO netlist (14,473 flops, every
  chain checked with no mismatch): BENCH PASS; the netlist with one scan
  input opened: the trace names chain 1 broken and the bench ends in BENCH
  FAIL;
* four-state reset check on the RTL and on the ECO netlist: BENCH PASS;
* clock report of the ECO database with its SPEF: PASS at SS and FF, flop
  skew 21.0 ps at SS and 17.9 ps at FF, SLVT share 5.0% (4,358 of 86,806
  standard cells); on the placed database: FAIL, tree not built.

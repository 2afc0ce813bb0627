Layout growth and hold repair gap of release 1.2
================================================

Release 1.2 has 72,130 standard cells after synthesis and 84,596 placed
standard cells after the ECO. This record dates every cell that layout
adds to the flow step that added it and gives each one a reason. It also
compares the flow's hold estimate with sign-off's hold at FF, and looked at the hold
chains behind the pipe and scan inputs. Nothing was rebuilt or changed.

Every figure comes from the build of the release 1.2 sign-off run
(commit ``5a1d0df`` cloned afresh, ``make signoff``, release 1.2 run
record), read in place from ``/var/cache/rel12/saurashtra/build``. The
stage databases, the flow logs and sign-off's FF parasitics and timing
facts were read, none was written.

Commands
--------

::

   B=/var/cache/rel12/saurashtra/build
   R=$B/flow/results/asap7/saurashtra_sc
   python3 scripts/growth_account.py --results $R/base --eco-results $R/eco \
     --router "$OPENROAD_EXE" --liberty "$LIB_FF $MACRO_LIBS" \
     --rc $FLOW_HOME/platforms/asap7/setRC.tcl --sdc constraints/saurashtra_sc_func.sdc \
     --spef $B/signoff/saurashtra_sc/parasitics/FF.spef \
     --signoff-facts $B/signoff/saurashtra_sc/timing/func/FF/sta.tsv \
     --work /var/cache/h2/run > tables.rst

``LIB_FF`` is the reduced FF library of the build (``build/lib/lib.mk``)
and ``MACRO_LIBS`` the two SRAM views. ``OPENROAD_EXE`` is the router that
``tools/tools.mk`` names. The script runs three router sessions at a time
with 4 threads each and took 87 s. It writes ``added_cells.tsv``
(one line for every added cell with its stage, step and reason) to the
work folder and exits 1 on any cell it cannot place in a step or give a
reason.

How the cells were counted
--------------------------

``scripts/growth_dump.tcl`` lists the instances of every stage database
(``1_synth`` to ``5_2_route``, the final report and the ECO) with their
master and pins. Standard cells are every instance but taps, end caps,
fillers, decaps and the SRAMs. A cell is added by the stage whose database
first holds it, and its step within that stage comes from the flow's
names, which are unique inside a stage (``rebuffer``, ``load_slew``,
``remap``, ``hold``, ``clkbuf``, ``input``/``output``, ``*_port_buffer``,
``*_clock_buffer``, ``entry_clock_trunk``, ``scan_out_gate``,
``eco_clock_split``). Tie cells are told by their master.

Where the name does not give the reason, the database does.
``scripts/growth_limits.tcl`` takes the stage's own database, folds every
repair buffer and inverter of that step away (its loads rejoin its input
net), estimates the placement parasitics and reads the slew, capacitance
and fan-out checks of each repaired net. A cell counts for the limit its
net breaks without the repair. Two outcomes need a rule:

* A ``rebuffer`` cell of timing-driven global placement whose net breaks
  no limit was placed for setup. The placer's repair uses the same name
  as the setup repair, and 5,499 of its 7,147 cells sit on such nets.
* A ``load_slew`` cell whose net stays within its limit was placed for the
  margin that repair keeps for routing, which the placement repair's log
  gives for 12 nets. It is counted as ``limit margin``.

Growth by step
--------------

Synthesis gives 72,130 standard cells and the ECO database 84,596, so layout
adds 12,466 net: 4,755 inverters, 6,593 buffers (hold, port and clock tree
buffers included), 542 other gates and 576 tie cells. The cell account of
release 1.1 filed the tie cells under other gates.

==================================  =====  =========  =======  =====  ====  ========
step                                added  inverters  buffers  other  ties  in final
==================================  =====  =========  =======  =====  ====  ========
floorplan repair                       55         44       11      0     0        18
placement port buffering             1339          0     1339      0     0      1339
placement scan stitch                  16          0        0     16     0        16
placement timing-driven repair       7147       4992     2155      0     0      6404
placement repair_design              1316          0      740      0   576      1006
clock tree                            822          0      822      0     0       822
clock step port buffers                32          0       32      0     0        32
clock step repair_timing              445        260      185      0     0       430
clock step remap (rebuilt cones)     2410        278        0   2132     0      2368
clock step hold                      1791          0     1791      0     0      1791
global route repair_design             26          0       26      0     0        26
global route repair_timing            160        106       54      0     0       160
global route remap (rebuilt cones)    133         16        0    117     0       133
global route hold                     348          0      348      0     0       348
ECO                                     8          0        8      0     0         8
total                               16048       5696     7511   2265   576     14901
==================================  =====  =========  =======  =====  ====  ========

2,435 synthesized cells are gone from the final netlist. With the repair
cells that later steps took out again, the steps removed 3,582 cells: 58
in the floorplan repair, 149 buffers and 363 inverters when placement
starts, 2,648 in the clock step (605 buffers, 417 inverters and 1,626
gates taken out by the rebuilt cones) and 364 after global routing. The
1,484 cones that the clock step's log reports as rebuilt come to 2,410 new
cells for 1,626 gates removed.

The final cells by reason:

============  =====  =========  =======  =====  ====
reason        cells  inverters  buffers  other  ties
============  =====  =========  =======  =====  ====
slew            551        465       86      0     0
capacitance    1424        546      878      0     0
fan-out           0          0        0      0     0
limit margin     41          0       41      0     0
setup          7953       4314     1427   2212     0
hold           2146          0     2146      0     0
tie fan-out     576          0        0      0   576
port           1371          0     1371      0     0
clock           823          0      823      0     0
scan             16          0        0     16     0
total         14901       5325     6772   2228   576
============  =====  =========  =======  =====  ====

Setup is the largest reason, and most of it comes before the clock tree:
4,844 cells of the timing-driven placement and 2,368 of the rebuilt
cones. Of the 1,006 cells of placement ``repair_design`` that stay, 414
are the ``scan_en`` buffer tree (the net of its input buffer read
19,081 fF on a 92 fF limit before the repair) and 576 are tie cells. No net breaks a fan-out limit, since
the constraints set none.

Tie cells
---------

Synthesis leaves two tie cells. Placement ``repair_design`` clones them to
one cell a pin. Its log counts these 576 clones as buffers behind the
ties:

========  ===================  ====  ==========================================  =========  ========  ===============
tie cell  cell                 pins  loads                                       span (um)  cap (fF)  cell limit (fF)
========  ===================  ====  ==========================================  =========  ========  ===============
_131430_  TIEHIx1_ASAP7_75t_L   522  512 SRAM wmask_in, 2 SRAM wdata_in, 8 D      279.8      2575.2             92.2
_131429_  TIELOx1_ASAP7_75t_L    56  56 D pins (8 in each ``u_combine`` queue)    215.5      34.3               92.2
========  ===================  ====  ==========================================  =========  ========  ===============

No tie net reaches an SE or SI pin. The TIEHI net holds the write masks
of the eight bank SRAMs high and is far over the tie cell's capacitance
limit, while the TIELO net stays under it and was split for its
pin count and span alone. Neither limit is a timing need, because a tie
net never switches. Timing reports do not check tie nets (none of the two
shows among the violators). Holding the TIEHI net to the cell's own
limit would take about 28 cells (2,575 fF over 92.2 fF) and the TIELO net
one, 29 in place of 578.

Hold repair gap
---------------

``scripts/growth_hold.tcl`` reads hold slack at FF for every endpoint under
100 ps in three sessions, each with the reduced FF library, the functional
SDC, ``::clock_tree_built`` and ``SCAN_EN_FREE=1``, so that shift paths are
timed as the repair saw them:

* clock tree step: ``4_cts.odb`` with the platform's layer RC, clock
  wires at M5 and placement parasitics, as in ``flow/post_cts.tcl``;
* global route step: ``5_1_grt.odb`` with its stored global routes and
  global-route parasitics;
* sign-off: the ECO database with sign-off's ``FF.spef``.

Each session derives the port budgets from its own clock arrivals, as the
flow does after the tree. The worst hold is 19.9 ps at the clock tree step
and 18.8 ps at the global route step (the flow logged 20.0 ps for both
repairs) and 14.2 ps at sign-off, which equals sign-off's own 14.2 ps.

The comparison takes every endpoint that has a hold buffer in its fan-in
on the final netlist or an estimate under 40 ps at either step: 19,203
endpoints, 3,564 of them behind a hold buffer. The class is that of the
worst hold path at sign-off. Sign-off minus the global route step estimate,
in ps:

==========  =========  =====  =======  ======  ====  =======
class       endpoints  min    5th pct  median  max   below 0
==========  =========  =====  =======  ======  ====  =======
bus input         576  -6.4   -4.8     -2.7    -0.9  100%
pipe input        218  -15.6  -9.0     1.9     12.5  35%
scan            12594  -16.9  -2.3     -0.7    16.9  87%
SRAM input        624  -14.8  -6.7     -0.5    11.4  54%
other            5176  -20.7  -4.2     -0.6    10.2  67%
==========  =========  =====  =======  ======  ====  =======

Sign-off minus the clock tree step estimate, in ps. This includes what the
global route step and the ECO changed later:

==========  =========  =====  =======  ======  ====  =======
class       endpoints  min    5th pct  median  max   below 0
==========  =========  =====  =======  ======  ====  =======
bus input         576  -0.2   0.4      1.5     2.9   1%
pipe input        218  -24.3  -17.7    0.3     22.6  49%
scan            12594  -28.8  -1.7     -0.4    47.8  73%
SRAM input        624  -13.7  -4.9     2.1     42.4  33%
other            5183  -33.4  -3.4     -0.3    23.9  61%
==========  =========  =====  =======  ======  ====  =======

The bus inputs are the tightest class. Against the clock tree step, where
all 480 of their buffers were placed, sign-off reads them 0.2 ps worse at
most and 1.5 ps better in the median. The other classes spread by 30 ps
or more, and their tails come from paths that later steps resized.

Hold chains from the input ports
--------------------------------

The study takes every endpoint whose worst hold path at sign-off starts
at a ``desc_*`` or ``scan_in`` port and passes two or more hold buffers: 163
endpoints on 458 buffers. The cell account counted 95 chains, so several
endpoints share a chain. For each it reads the capture flop's clock
arrival from sign-off's FF facts against the mean over all ``clk`` registers
(144.6 ps), the path without its chain, the chain's own stage and the
distance from the port to the flop. The script prints every endpoint. By
port group (medians):

===========  =========  ============  ======  =======  =================  ==============  =====  =======
ports        endpoints  clock - mean  lowest  highest  port to flop (um)  path w/o chain  chain  buffers
===========  =========  ============  ======  =======  =================  ==============  =====  =======
desc_length         55  +0.7          -3.1    +10.4    27.2               15.6            45.3       175
desc_meter          92  +1.6          -2.0    +4.2     33.0               24.6            43.3       238
desc_valid           2  +0.9          -0.3    +2.0     19.3               28.6            33.6         4
scan_in             14  -0.8          -4.6    +9.1     33.6               19.7            47.5        41
===========  =========  ============  ======  =======  =================  ==============  =====  =======

A sample of the scan links (every chain's first flop is stitched first):

===========  =======  ============  ==============  =====  =======  ============  ================
port         buffers  clock - mean  path w/o chain  slack  without  port to flop  nearest flop
===========  =======  ============  ==============  =====  =======  ============  ================
scan_in[1]         3  +9.1          26.4            31.7   -22.6    76.3 um       64.9 um
scan_in[8]         5  +5.0          11.5            28.4   -33.9    2.4 um        2.4 um
scan_in[6]         3  -3.1          12.1            20.8   -24.0    6.8 um        3.6 um
scan_in[14]        2  -2.4          28.5            31.3   -7.4     87.3 um       87.3 um
===========  =======  ============  ==============  =====  =======  ============  ================

The capture clock is not the cause. The capture flops sit within a few
picoseconds of the mean arrival (median +0.7 to +1.6 ps by group), and
``scan_in[8]``, whose first flop stands 2.4 um from its pin, needs the
longest chain of all. Distance does not explain it either: the stitch
starts every chain at or near its nearest flop, and a far flop only adds
wire that helps hold. The short path comes from the constraints. Every
port has a minimum input delay of 0 from the reference register, which sits
at the mean arrival, so the data leaves the port at the same instant the
capture clock arrives. A port buffer and some 15 to 25 ps of wire and logic
then face 8 ps of hold uncertainty, the flop's hold time and the 20 ps
margin, and the repair fills the rest with two to five buffers.

A fix before buffering:

* Give ``desc_*`` a minimum input delay that reflects the parsers' launch
  flop (its clock-to-output at FF and the wire to the block's pin). The chains
  above add 34 to 45 ps in the median by group. The interface note would carry it as a
  budget to the neighbour.
* ``scan_in`` is timed at 1 GHz only because the functional SDC leaves
  ``scan_en`` free in the flow. Its real budget is the shift SDC's (100 MHz,
  40% port budgets), so a minimum input delay for ``scan_in`` equal to the
  shift mode's, or a false hold path from ``scan_in`` in the functional
  SDC with the shift SDC read for the repair, would take these chains away.
  Clocking the first flop of each chain from the tree's first levels, as
  done for the header bus entry register, would also do it.

The first two loosen a port budget that the specification fixes: the
minimum input delay of ``desc_*`` is 0 from the mean arrival, and that of
``scan_in`` is 0 in shift mode as well, where hold does not depend on the
period. Neither was taken, so under the specified budgets these hold
buffers are needed.

Cells that settings put there
-----------------------------

=================================  =====  =====================================================
cells                              count  setting that would cut them
=================================  =====  =====================================================
tie clones                           576  a tie repair held to the cell's own capacitance
                                          limit (about 29 cells would do)
rebuilt cones, net of gates gone     769  cone rebuilding off in the clock step's repair
                                          (2,501 cells in all)
limit margin buffers                  41  the repair's routing margin
hold buffers on scan links           369  shift budgets for ``scan_in`` and SI paths (above)
hold buffers behind ``desc_*``       184  a minimum input delay for the pipe ports
bus input hold buffers               480  a bus input margin of about 10 ps at the clock step
=================================  =====  =====================================================

The 4,844 placement cells that served setup alone appear to be needed by
setup, since the clock step still found 264 setup endpoints
failing by up to 38.6 ps before its own repair.

Recommendations
---------------

* ``HOLD_SLACK_MARGIN`` by class. The gap at the global route step has a
  5th percentile of -4.8 ps for the bus inputs, -9.0 for pipe inputs, -2.3
  for scan, -6.7 for SRAM inputs and -4.2 for the rest, with worst cases of
  -6.4, -15.6, -16.9, -14.8 and -20.7 ps. A margin of 10 ps on the bus
  inputs keeps sign-off above 3 ps there on this layout and would take the
  480 bus buffers out, since the cell account estimates each bit at
  +22.6 ps or more without its buffer. The other classes keep 20 ps, which
  their worst gaps already use up.
* Tie cells: clone only as far as the tie cell's capacitance limit asks,
  about 29 cells rather than one a pin.
* Rebuilt cones: run the clock step's repair with cone rebuilding off and
  compare the count and setup slack before adopting it.
* Port chains: set minimum input delays for ``desc_*`` and ``scan_in``
  from the neighbours' launch before the repair runs, instead of 0 from the
  mean arrival. This one is not open to the block: the specification fixes
  those budgets at 0 (above).

What was not measured
---------------------

* No setting was changed and no layout rebuilt, so every saving above is
  an estimate from the release 1.2 build.
* Reasons for repair cells come from folding them away on the stage's
  final placement with placement parasitics. The placer's repair ran on
  an earlier, unfinished placement, and the global route step's
  ``repair_design`` used global-route parasitics, so a cell marked setup
  or limit margin may have been placed for a limit that the estimate here
  no longer shows.
* The hold sessions use the reduced FF library alone, while the flow
  repaired with SS and FF loaded together and sign-off reads the kit's own
  views. The worst hold matched sign-off's to 0.1 ps.
* The shift SDC, SS and TT were not read, and the budget for ``scan_in``
  in shift mode was not measured.
* The gap for an endpoint includes every change made after its estimate,
  resizing and later hold buffers among them.

Cell account of release 1.1
===========================

Release 1.1 has 72,130 standard cells after synthesis and 84,596 placed
standard cells after the ECO. This record counts where they go: by unit
and class in both netlists, the inverters that follow the QN-only flops and
what synthesis could do without them, and the hold buffers with the hold
slack their paths would have without them.
Nothing was rebuilt or changed. Every figure below comes from the build
of the run ``release-1.1`` (commit ``ffc7276`` cloned afresh, ``make
signoff``, release 1.1 run record), read in place by
``scripts/cell_account.py``.

Commands
--------

After ``make signoff`` in a checkout::

   make cell-account

The target came after release 1.1, so it ran on the release 1.1 build
with this commit's ``Makefile`` and script. It runs ``scripts/cell_account.py`` on the build's synthesized
netlist, the base flow's netlists after the clock tree step and the final
report, and the ECO's netlist, DEF and SPEF, with the FF Liberty of the
reduced library, and writes the tables to
``build/flow/cell_account/tables.rst``. It takes about a minute, most of
it reading the netlists. The timing part was repeated with the SS Liberty
and ``--corner SS`` as a cross-check of the hold figures.

Units
-----

Only flops, clock gates and SRAMs keep their hierarchical names in the
synthesized netlist, so every other cell is put in a unit by connectivity:
the one unit whose flops, clock gates or SRAMs it feeds through logic,
else the one unit that feeds it, else the row ``top (own and shared)``.
In the synthesized netlist that row holds the 16 ``scan_out`` buffers
with their tie and 390 gates that both take from and feed several units.
The top's few own gates, such as the AND of the banks' ``init_done``
flags, fall into the unit they feed. Logic at a unit boundary can fall on
either side, so the split between units is approximate, while the class
totals are exact. In the
final netlist a cell kept from synthesis keeps its unit, the clock tree
goes to the top row, and cells added in layout (hold, port and repair
buffers, remapped gates) follow the same rule. The fan-out tree of the
core reset counts under ``u_reset_sync``.

Cells and area by unit
----------------------

Areas are the LEF ``SIZE``. It equals the Liberty ``area`` for every
standard cell used. The SRAMs differ (LEF 280.9 and 234.1 um2, Liberty
275.2 and 229.3 um2), which is why synthesis reports 12,678 um2 with
macros against the 12,728.6 um2 counted here.

Synthesized netlist:

====================  ======  ===========  =========  =======  ===========  =====  ==========
unit                  flops   clock gates  inverters  buffers  other logic  cells  area (um2)
====================  ======  ===========  =========  =======  ===========  =====  ==========
u_bridge                  87            0         94        1           85    267        38.5
u_combine               3164            0       5374       55        19122  27715      3677.6
u_decide                1588            0       1239        2         5469   8298      1157.3
u_events                 386            0        450        6          903   1745       241.3
u_hdr                   1152            0       1152        0            0   2304       386.6
u_regs                   698            2        740       24         3068   4532       602.1
u_reset_sync               2            0          2        7            0     11         3.7
u_sweep                 1212            8       1231        7         1993   4451       624.6
g_bank[0].u_bank         780            7        695        6         1316   2804       434.3
g_bank[1].u_bank         780            7        692        8         1314   2801       434.8
g_bank[2].u_bank         780            7        683        5         1326   2801       434.1
g_bank[3].u_bank         780            7        706        4         1310   2807       433.7
g_bank[4].u_bank         780            7        689        5         1313   2794       433.4
g_bank[5].u_bank         780            7        683        6         1326   2802       434.6
g_bank[6].u_bank         780            7        677        7         1324   2795       434.0
g_bank[7].u_bank         780            7        683        5         1321   2796       434.1
top (own and shared)       0            0         50       31          326    407        42.7
total                  14529           66      15840      179        41516  72130     10247.3
area (um2)            4237.2         17.3      704.6     25.1       5263.0
====================  ======  ===========  =========  =======  ===========  =====  ==========

Final netlist after the ECO:

====================  ======  ===========  ==========  =========  =======  ============  ============  ===========  =====  ==========
unit                  flops   clock gates  clock tree  inverters  buffers  hold buffers  port buffers  other logic  cells  area (um2)
====================  ======  ===========  ==========  =========  =======  ============  ============  ===========  =====  ==========
u_bridge                  87            0           0         98        3            47            83           86    404        55.5
u_combine               3164            0           0       6540      918           152             0        19171  29945      4057.7
u_decide                1588            0           0       1516      276           275           106         5485   9246      1348.5
u_events                 386            0           0        551       43            68             4          909   1961       286.2
u_hdr                   1152            0           0       2309       57           480          1154            1   5153       678.3
u_regs                   698            2           0       1240      217            32             4         3197   5390       721.0
u_reset_sync               2            0           0         26       44             0             1            0     73         5.8
u_sweep                 1212            8           0       1487      165            22             5         2043   4942       752.2
g_bank[0].u_bank         780            7           0        876       47           136             4         1407   3257       521.5
g_bank[1].u_bank         780            7           0        859       41           124             2         1429   3242       521.2
g_bank[2].u_bank         780            7           0        805       40           102             1         1425   3160       517.0
g_bank[3].u_bank         780            7           0        861       52           188             0         1408   3296       525.9
g_bank[4].u_bank         780            7           0        803       43           188             0         1408   3229       521.4
g_bank[5].u_bank         780            7           0        827       41           110             2         1416   3183       516.8
g_bank[6].u_bank         780            7           0        843       36            84             1         1421   3172       515.7
g_bank[7].u_bank         780            7           0        873       51           135             3         1415   3264       521.8
top (own and shared)       0            0         823         90      358             3             1          404   1679       233.3
total                  14529           66         823      20604     2432          2146          1371        42625  84596     12299.9
area (um2)            5297.2         17.3       128.5      984.4    247.2         168.5         100.6       5356.1
====================  ======  ===========  ==========  =========  =======  ============  ============  ===========  =====  ==========

The classes are taken from the cells, not from names alone. Flops and
clock gates come from the Liberty ``ff`` group and
``clock_gating_integrated_cell``, inverters and buffers from the function
of their output. The clock tree is every buffer and inverter reached from
``clk`` and ``reg_clk`` through buffers, inverters and clock gates, and
its names agree with the flow's (``clkbuf_*`` 146, ``clkbuf_leaf_*`` 657,
SRAM ``*_clock_buffer`` 18, ``entry_clock_trunk`` and
``eco_clock_split``). Hold buffers are the ``hold*`` buffers of the
repair. Port buffers are ``input*``, ``output*`` and ``*_port_buffer``,
each checked to meet its port, directly or through hold buffers (the hold
repair put some between a port and its buffer). The 14,529 flops of the
final netlist are 14,519 SDFH and the 10 DFFHQN of the five two-flop
synchronizers, which stay out of the chains.
No cell was left unclassified.

Between the two netlists the flops grew by 1,060 um2 (SDFH for DFFHQN),
layout added 4,764 inverters, 2,253 buffers and 1,109 other gates
(remapping and repair), and the clock tree, hold and port buffers came
in with 4,340 cells and 397.6 um2.

The DEF agrees with the final netlist cell for cell:

===========================  ======
components                   count
===========================  ======
standard, PLACED              82292
standard, FIXED                2304
macro, FIXED                      9
tap (TAPCELL), FIXED           1339
end cap (TAPCELL), FIXED       3200
DECAP, PLACED                 50836
FILLER, PLACED                19522
FILLERxp5, PLACED             25234
all                          184736
===========================  ======

The 84,596 placed standard cells (the 2,304 fixed ones are the bus flops
and port buffers held in their bands) are the release figure. The taps and
end caps are told apart by instance name (``TAP_*`` and ``PHY_EDGE_*``),
since both are ``TAPCELL_ASAP7_75t_R``.

Inverters behind QN
-------------------

The reduced library has only QN flops, and synthesis keeps every register
in its true polarity (the synthesis register report marks all 14,529
``QN inverted``). Of the 15,840 inverters of the synthesized netlist, 10,080
sit on a flop's QN net (10,079 flops, one with two). The others are driven
by logic (5,676), SRAM outputs (51) or other inverters (33). The first
synthesis record's "about 15,500 inverters behind the flops" was the count
of all inverters, so about a third of them are not there for polarity.

By what each QN inverter drives, looked up through buffers, under its
flop's unit:

================  ======  ====  ===========  =======  =====
unit              flop D  port  other logic  several  total
================  ======  ====  ===========  =======  =====
u_bridge               3    34           47        1     85
u_combine              0     0         2568        0   2568
u_decide             190     4          801       44   1039
u_events               0     0          305        6    311
u_hdr                576   576            0        0   1152
u_regs                 2     0          214        2    218
u_reset_sync           1     0            1        0      2
u_sweep                0     0         1125       44   1169
g_bank[0].u_bank     203     0          104      139    446
g_bank[1].u_bank     209     0           98      133    440
g_bank[2].u_bank     203     0           98      139    440
g_bank[3].u_bank     203     0          103      139    445
g_bank[4].u_bank     203     0          105      139    447
g_bank[5].u_bank     203     0           95      139    437
g_bank[6].u_bank     204     0          102      138    444
g_bank[7].u_bank     203     0           95      139    437
total               2403   614         5861     1202  10080
================  ======  ====  ===========  =======  =====

``several`` is a flop's D and other logic (1,164), a clock gate's enable
and other logic (32), or an SRAM pin and other logic (6). None drives an
SRAM pin or a clock gate enable alone.

What synthesis could absorb
---------------------------

Each method was checked against the reduced list. Every approved cell's
Liberty function was turned into a truth table, and a swap counts only
where an approved cell of the same inputs and Vt computes the needed
function. Of the inverting complex gates the list has only AOI21, AOI22,
AOI211, AOI221, OAI21 and OAI22. There is no AOI or OAI form of AO32,
AO33, AO222, AO331, AO332, OA211, OA221, OA33, OA331 or OA332, and no
inverting MAJ, and these are most of the gates the inverters feed.
The methods are applied in this order, each inverter and gate is changed
once, and no decision relies on a QN net that another one flips, so the
savings add up:

* Store inverted: the flop holds the complement and its QN gives the true
  value, so every inverter on QN goes. This requires that all QN loads be
  inverters and that the complement at D be free: D driven by an inverter
  (directly or through buffers; that inverter goes as well when the flop
  was its only load), or by a gate with the flop as its only load and a
  complementary cell (AND2 to NAND2, AO21 to AOI21, OAI22 to OA22 and the
  like). The flops have no reset pin, so the synchronous reset sits in the
  D logic and its value flips with it. The scan chains' inversions and the
  register mapping for equivalence change with the stored polarity.
* Receiving gates: the inverter goes where every load has an approved cell
  that takes the QN net directly, with other inputs complemented only
  where their complement is free (XOR2 to XNOR2, NAND2 to OR2 with both
  inputs complemented, AO21 to OAI21, a BUF load to an inverter).
* Double inversion: an inverter whose only loads are inverters, each of
  which becomes a buffer on QN.
* Shared: the second inverter on one QN net.

================  ============  ===============  =============  ===========  ================
method            QN inverters  other inverters  gates swapped  cells saved  area saved (um2)
================  ============  ===============  =============  ===========  ================
store inverted            2674              378            493         3052             122.9
receiving gates             22                0             30           22              -0.3
double inversion             1                0              1            1               0.0
shared                       1                0              0            1               0.0
total                     2698              378            524         3076             122.7
================  ============  ===============  =============  ===========  ================

Storing the complement would apply to 2,008 flops. Besides their own
2,008 QN inverters it takes 666 QN inverters of other flops that fed
their D alone, and 378 D-side inverters that are not on a QN net. By unit the bulk is ``u_hdr`` (all 1,152:
the exit flop stores the complement, so the crossing and the output lose
their inverter each, while the entry flop, whose D is the port, keeps its
own), about 135 in each bank, 218 in ``u_combine`` and 138 in
``u_decide``. The most common swaps are OAI22x1 to OA22x2 (201), AO21 to
AOI21 (103), AO221 to AOI221 (89) and AND2 to NAND2 (41).

By what the inverter drives:

===========  ==============  ===============  ================  ======  ====
drives       store inverted  receiving gates  double inversion  shared  kept
===========  ==============  ===============  ================  ======  ====
flop D                 1168                0                 0       0  1235
port                    614                0                 0       0     0
other logic             868               22                 1       1  4969
several                  24                0                 0       0  1178
===========  ==============  ===============  ================  ======  ====

The estimate is about 3,080 cells and 123 um2 of the synthesized netlist's
72,130 cells and 10,247 um2 (4.3% and 1.2%). It is conservative in that
it counts no gate duplication (a D gate with other loads), no flop whose
QN also feeds logic directly, and no cell other than inverters that
becomes free. It assumes the swapped cell at the nearest drive and checks
no timing. Most of the 7,382 inverters left feed complex AO/OA gates of
``u_combine``, ``u_sweep`` and the banks, which the list has no inverting
form of.

The final netlist
-----------------

The layout keeps the polarity of synthesis and adds to it. The final
netlist has 10,142 inverters on a QN net: 9,212 of synthesis still there,
930 new (904 ``rebuffer`` and 26 ``remap``), while 643 of synthesis were
moved off the QN net behind a repair buffer and 225 were removed.

===========  =============  ===================
drives       final netlist  synthesized netlist
===========  =============  ===================
flop D                1696                 2403
port                   592                  614
other logic           6216                 5861
several               1638                 1202
total                10142                10080
===========  =============  ===================

The scan stitch takes SI from the inverter behind the previous flop's QN
where a chain changes leaves, so 668 of the final QN inverters drive an SI
pin (430 of them with other logic, 126 with a D, 90 with both, 21 with a
``scan_out`` port, 1 with a clock gate enable). Storing the complement in
the final netlist would therefore also move those links.

Hold buffers
------------

The final netlist has 2,146 hold buffers (1,733 BUFx2, 412 BUFx4 and one
BUFx3, all RVT). They were dated by name against the netlists of the base
flow after the clock tree step and after the final report:

============  ============
step          hold buffers
============  ============
clock tree            1791
global route           348
ECO                      7
total                 2146
============  ============

The release 1.1 run record gives 1,791 + 7 = 1,798. It leaves out the
348 that the repair after global routing inserted (its log:
``Inserted 348 hold buffers``). None was removed later.

The final layout was timed at FF with its DEF, its SPEF and the functional
SDC, with propagated clocks, ``::clock_tree_built`` set for the port
budgets and ``SCAN_EN_FREE`` set as in the flow, so that shift paths are
timed as the repair saw them. The design's worst hold slack is +15.3 ps
(sign-off: +14.2 ps). For each hold buffer the worst hold path through
its output was taken and its stage subtracted: the arrival at the next pin
on that path less the arrival at the buffer's input, which is the cell
delay plus its output wire. This is an estimate. It ignores the change of
wire, load and slew at the driver once the buffer is gone. The class is
that of the worst path: bus input when it starts at an ``hdr_in`` port,
scan when it ends at an SI pin or starts at ``scan_in``, other otherwise.

=========  ==========  ============  ===  =====  =========  =========  ===========  =========  ==========  ==========
class      clock tree  global route  ECO  total  from flop  from port  to SRAM pin  to flop D  to flop SE  to flop SI
=========  ==========  ============  ===  =====  =========  =========  ===========  =========  ==========  ==========
bus input         480             0    0    480          0        480            0        480           0           0
scan              317            50    2    369        327         42            0          0           0         369
other             994           298    5   1297        988        309          629        663           5           0
=========  ==========  ============  ===  =====  =========  =========  ===========  =========  ==========  ==========

Hold slack at FF with one buffer removed at a time, in ps:

==================  =========  ====  =====  ====
slack without (ps)  bus input  scan  other  all
==================  =========  ====  =====  ====
< -30                       0     0      0     0
-30 to -20                  0     0      0     0
-20 to -10                  0     0      0     0
-10 to 0                    0     4      0     4
0 to 10                     0    35     92   127
10 to 20                    0   267    627   894
20 to 30                  480    52    469  1001
>= 30                       0    11    109   120
==================  =========  ====  =====  ====

=========  =======  ===========  ============  =============  ==============
class      buffers  worst slack  median stage  worst without  median without
=========  =======  ===========  ============  =============  ==============
bus input      480         34.1          12.4           22.6            25.8
scan           369         17.8          16.1           -2.1            15.4
other         1297         19.0          14.6            0.9            19.4
=========  =======  ===========  ============  =============  ==============

Taken one at a time, only 4 buffers (all on scan links, worst -2.1 ps)
would leave a path short of its hold check at FF, and every one of the
480 bus input buffers would leave at least 22.6 ps, above the flow's 20 ps
repair margin. The release 1.1 record judged those bits a few picoseconds
short of that margin, which was the clock tree step's estimate on the
placement. At SS the same run reads +37.9 ps for the design and leaves one
buffer at -0.4 ps without its stage, so FF is the corner that sets them.

Buffers in series do not add up that way. 680 of the buffers form 279
chains of 2 to 5 (183, 75, 16 and 5), all on scan and other paths, and
with the whole chain removed 148 chains fall short:

==================  ======
slack without (ps)  chains
==================  ======
< -30                    0
-30 to -20              10
-20 to -10              66
-10 to 0                72
0 to 10                 81
10 to 20                42
20 to 30                 6
>= 30                    2
==================  ======

95 chains start at an input port (``desc_length``, ``desc_meter``,
``desc_valid`` and ``scan_in``, whose minimum input delay of 0 counts
from the mean clock arrival) and 83 of them fall short. The longest are:

=========================================================  =====  =====  ===========  =======
chain                                                      class  slack  chain stage  without
=========================================================  =====  =====  ===========  =======
hold16212 > hold16213 > hold16214 > hold16215 > hold16216  scan    33.9         62.7    -28.8
hold16227 > hold16228 > hold16229 > hold16230 > hold16231  other   31.8         58.3    -26.5
hold16222 > hold16223 > hold16224 > hold16225 > hold16226  other   32.6         58.3    -25.7
hold16217 > hold16218 > hold16219 > hold16220 > hold16221  other   33.3         58.0    -24.7
hold16241 > hold16242 > hold16243 > hold16244              other   32.5         57.1    -24.6
hold16232 > hold16233 > hold16234 > hold16235 > hold16236  other   33.8         58.2    -24.3
=========================================================  =====  =====  ===========  =======

The first runs from ``scan_in[8]`` to ``u_regs.drop_count[89]``'s SI, the
others from ``desc_length`` bits to ``u_decide.input_length_q``. The
script prints every chain, and ``--detail`` writes one line for each
buffer with its path, stage and estimate.

What was not measured
---------------------

* No cell was removed and no layout retimed. The hold figures are
  estimates that ignore the wire change, and the estimate for a chain
  assumes the worst path through its last buffer.
* The absorption methods are counted on the synthesized netlist only. No
  synthesis ran with them, and their timing, their equivalence and what
  the layout would add back were not checked or counted.
* Hold was read at FF and SS only, in the functional constraints with
  ``scan_en`` free. The shift constraints and TT were not read.
* The unit split is by connectivity (above), not by the RTL hierarchy.

Saurashtra-SC integration notes
===============================

Saurashtra-SC is delivered as one hard block, ``saurashtra_sc``, on ASAP7,
in two grades laid out from one RTL, the product at 1.0 GHz and a speed
grade at 1.2 GHz (Speed grades). The die is 235.44 by 117.72 um in both and
holds eight 128x64 bank macros and one 64x64 event macro. The block runs
from one supply (0.63 V at SS) and has two asynchronous clocks, ``clk`` for
the core and ``reg_clk`` for the register port. These notes give what the
chip must provide around it and what it receives from the block. Port
timing and the register map are in *Saurashtra-SC interface*, and
cycle-level behaviour in *Saurashtra-SC specification*.

The die, the pins and their order, layers and edges are those of releases
1.4 to 1.6, so a chip floorplan that placed one of their abstracts holds
this one. The die of releases 1.0 to 1.3 was one grid step larger (237.6
by 118.8 um) with every pin elsewhere: a floorplan made for it must place
the block again and route to the new pins.

MONITOR, CONTROL[5:2], has one bit for each pipe. While a pipe's bit is
set, every valid descriptor of that pipe is forwarded, and everything else
behaves as with the bit at 0 (*Saurashtra-SC interface*, Register map).
It is in the RTL of both grades. Cell places and every layer differ from
those of releases 1.4 to 1.6, so the chip takes the whole GDS of its
grade.

Speed grades
------------

Both grades come from the same RTL, scripts and shift constraints, and
``make release`` builds both and signs both off.

.. list-table::
   :header-rows: 1

   * - Item
     - Product
     - Speed grade
   * - ``clk``
     - 1.0 GHz (1.0 ns)
     - 1.2 GHz (0.833 ns)
   * - ``reg_clk``
     - up to 250 MHz
     - up to 250 MHz
   * - Build
     - ``make``
     - ``make GRADE=1200``
   * - Package
     - ``build/handoff/``
     - ``build/grade_1200/handoff/``
   * - Sign-off configuration
     - ``signoff/saurashtra_sc.toml``
     - ``signoff/saurashtra_sc_1200.toml``

The chip gets one abstract geometry for both. The outline is sized by the
product's netlist at 52.02% starting utilization (core 231.12 by 113.4 um),
and the speed grade's floorplan reads the product's floorplan for the
outline and the macro places. The two abstracts therefore have the same
LEF size, pins, pin order and obstructions, and the GDS of each has one
top cell ``saurashtra_sc``. A chip floorplan that holds one grade holds the
other in the same place. Cell places, routing and every layout file below
the abstract differ between the grades.

Each grade has its own timing views, written at its own clock, and its own
functional SDC. Both packages' shift SDCs come from one source and give the
same budgets, but each names its own layout's reference registers, so
neither serves the other grade. The port budgets of Pins and budgets are
the same picoseconds in both grades, so the block's share of each cycle is
smaller in the speed grade. The functional constraints that follow the
period are:

.. list-table::
   :header-rows: 1

   * - Constraint, functional mode
     - Product
     - Speed grade
   * - ``clk`` period
     - 1,000 ps
     - 833 ps
   * - Scan ports on ``clk``, 40% of the period
     - 400 ps
     - 334 ps
   * - ``set_max_delay`` between ``clk`` and ``reg_clk``, both ways
     - 1,000 ps
     - 833 ps
   * - ``set_max_delay`` from ``rst_n``
     - 1,000 ps
     - 833 ps
   * - ``set_max_delay`` from ``reg_rst_n``
     - 4,000 ps
     - 4,000 ps

In shift mode both grades run both clocks at 10 ns with 4 ns on every port
and 10 ns on the crossings and resets.

The timing views of both grades carry the same library names
(``saurashtra_sc_SS``, ``saurashtra_sc_TT`` and ``saurashtra_sc_FF``), the
same cell name and the same file names, so a chip's read list cannot tell
them apart. The chip must take the views, netlist, parasitics and SDCs of
the grade it builds, all from that grade's package, and never mix files of
the two packages. Within a package, the ``clk`` period of the functional
SDC and the sign-off report named in the manifest show the grade.

Power and static drop differ by grade. The figures come from the sign-off
runs of each grade on release 2.0: power at SS on the workload, and static
drop at SS from ideal sources on the block's M9 straps. Each rail's drop
comes from the sign-off logs of ``release-2.0-rebuild``, a second build of
the release commit whose recorded sign-off figures equal those of the
release run (release 2.0 record, Rebuild).

.. list-table::
   :header-rows: 1

   * - Grade
     - Product
     - Speed grade
   * - ``clk`` period
     - 1.0 ns
     - 0.833 ns
   * - Total power at SS on the workload
     - 59.36 mW
     - 76.26 mW
   * - Logic power (total less the SRAM macros)
     - 19.17 mW
     - 24.63 mW
   * - SRAM macro power
     - 40.19 mW
     - 51.63 mW
   * - Energy per descriptor, at four descriptors a cycle
     - 14.84 pJ
     - 15.88 pJ
   * - Static IR drop at SS on VDD, of 0.63 V
     - 1.56%
     - 1.44%
   * - Static IR drop at SS on VSS, of 0.63 V
     - 1.87%
     - 1.53%
   * - Clock insertion delay at SS (sign-off's clock latency)
     - 265.3 ps
     - 273.7 ps

Package
-------

``make handoff`` writes the package to ``build/handoff/``, and ``make
handoff GRADE=1200`` writes the speed grade's to
``build/grade_1200/handoff/``. The layout,
netlist, parasitics, views and constraints are taken from the database
after the ECO, which is the layout that the sign-off run judges.

.. list-table::
   :header-rows: 1
   :widths: 26 12 36 26

   * - File
     - Corner or mode
     - Content
     - Checked
   * - ``saurashtra_sc.gds``
     - none
     - Final layout, one top cell ``saurashtra_sc``
     - The sign-off run, tied to it by its hash in the manifest
   * - ``saurashtra_sc_macros.txt``
     - none
     - The nine macro references in the GDS, each with its DEF place
     - Written only when each reference sits at its DEF place
   * - ``saurashtra_sc.lef``
     - none
     - Abstract with pins, M9 supply straps and M1 to M9 closed over the
       die
     - Against the final DEF
   * - ``saurashtra_sc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF, functional
     - Timing views
     - Against the block's timing at the same corner, within 2 ps
   * - ``saurashtra_sc.v``
     - none
     - Final netlist with scan chains and port buffers
     - Read with each SDC below. Shift simulation through all chains in
       the sign-off target
   * - ``saurashtra_sc.spef``
     - all corners
     - Parasitics of the final database (the kit has one set of
       extraction rules)
     - Read with each SDC below
   * - ``saurashtra_sc_func.sdc``
     - functional, SS to FF
     - Constraints resolved to plain commands
     - Read alone on the package's netlist
   * - ``saurashtra_sc_shift.sdc``
     - shift, SS to FF
     - Constraints resolved to plain commands
     - Read alone on the package's netlist
   * - ``saurashtra_sc_scan_chains.txt``
     - shift
     - Each chain's ports, clock, length, inversion, first and last flop
     - Traced on the package's netlist
   * - ``saurashtra_sc_spare_cells.csv``
     - none
     - Spare cell map: name, master, cluster, the data flow point the
       cluster serves, place and orientation
     - Written by the spare cell check from the final DEF
   * - ``library/reduce_library.py``, ``approved_cells.txt``,
       ``removed_cells.tsv``
     - none
     - Library reduction script, the approved cell list and each removed
       cell with its reason
     - Self-test in ``make ci``
   * - ``audit/*.txt``, ``audit/summary.txt``
     - none
     - Cell audit of each stage and of the ECO result, with one verdict
       line a report in the summary
     - Each report's verdict
   * - ``MANIFEST.txt``
     - none
     - Commit, sign-off verdict and SHA-256 of each file
     - Written after the sign-off run

The GDS holds the macros as references to cells named
``fakeregfile_128x64`` and ``fakeregfile_64x64`` with no shapes, since the
kit's register files come without layout. The chip's GDS merge must supply
these cells or allow them empty.

The two SDC files stand alone. The helper that sets the port budgets is
resolved into ``-reference_pin`` options, and the file header names the
reference register of each clock. Both files keep the block's drive
(``BUFx2_ASAP7_75t_R`` on all inputs), its 5 fF output load and its
derates, so they are meant for the netlist and SPEF, not for the timing
views.

The reduction script reads the kit's Liberty and transistor netlists. It
removes cells with a drive below x1, a transistor stack deeper than three,
or an SLVT sequential cell. The chip can run it on its copy of the kit
and compare the lists, or audit its netlist against
``approved_cells.txt``. Each audit report gives the cell count by threshold
voltage, the SLVT share (at most 35%), the macros and a verdict.

Package checks
~~~~~~~~~~~~~~

``make handoff-check`` runs three checks on the package. Each of them also
runs on a bad input made from the package and must fail on it: the
abstract with ``clk`` moved to M4, the SS view with ``dec_forward[3]`` on
the falling edge, and the functional SDC naming a port ``hdr_in[576]``.

* Abstract. The LEF size equals the DEF die. Each pin is in both, with
  the same direction, the same shapes and the same edge. The supply pins
  are on M9 only and match the DEF straps. M1 to M9 are closed over the
  whole die (M9 by obstructions and supply pins together).
* Timing views. At each corner the check times the final database with its SPEF,
  and the view alone under an empty top that connects the ports straight
  through. For each port it compares setup and hold slack (inputs) or
  maximum and minimum clock-to-output slack (outputs). Each port must be
  in the view and each view pin must be a port, and no slack may differ by
  more than 2 ps (see Timing model tolerance).
* Constraints. Each SDC is read alone on the package's netlist and SPEF
  with the kit's libraries. Reading must give no message, so every object
  it names is matched. Both clocks must be defined and no other. No port
  may be unconstrained, where the resets count as constrained by their
  path delays, and no line may be other than a plain constraint.

Manifest
~~~~~~~~

``make handoff-manifest`` is run after ``make signoff``. It writes
``MANIFEST.txt`` with the commit, whether the tree was clean, the verdict
line of the sign-off run (the last line of its saved output when
``SIGNOFF_LOG`` is given), the report it came from, any source that the run
read and that has changed since, and the SHA-256 of each file. It refuses
a report whose GDS is not the package's. The hash lines are in the format
of ``sha256sum``, so the chip can check its copy against them.

Timing views
------------

The views are for the functional mode only, with ``scan_en`` held at 0.
Each was written in a session with one corner loaded. With several corners
loaded the fast view takes the slow clock-to-output, which hides hold
violations at the top. The constraints they were written from leave out
``set_driving_cell``, which would otherwise be counted into each arc from
the clock port, on top of the chip's real driver.

The scan ports appear as follows:

* ``scan_in`` keeps setup and hold arcs to its chain's clock, because the
  SI arcs of the SDFH scan flops do not depend on SE. A chip that ties
  ``scan_in`` in functional mode can ignore them.
* ``scan_en`` has a capacitance and no arcs.
* ``scan_out`` is constant 0 and has no arcs.

Shift timing is not in the views. It is checked with the shift SDC on the
package's netlist and SPEF.

The top must follow two conventions when it reads the views.

* The check arcs include the block's derates, but the delay arcs do not.
  The top must therefore derate the block instance by 5% both ways, on its
  delays only (here for an instance named ``u_saurashtra_sc``).

  .. code-block:: tcl

     set_timing_derate -early -cell_delay 0.95 [get_cells u_saurashtra_sc]
     set_timing_derate -late -cell_delay 1.05 [get_cells u_saurashtra_sc]

  Without it, clock-to-output reads 5% fast, some 20 ps on a 400 ps
  clock-to-output. A chip that applies the same derate to all its cells
  already covers the instance. The check arcs must not be derated again (no
  ``-cell_check`` on the instance).
* ``rst_n`` and ``reg_rst_n`` have setup arcs to ``clk`` and ``reg_clk``
  that include the block's early clock latency to the first flop of the
  reset synchronizer, so the arcs are negative. A top-level ``set_max_delay
  -ignore_clock_latency`` removes the chip's latency but not this one, and
  so reads optimistic by that latency. When a chip register on the same
  clock drives the reset, the top should constrain it without
  ``-ignore_clock_latency`` and with the chip's clock propagated to the
  block's clock pin, so that the latency counts on both sides as it does in
  the package check. Where the chip keeps ``-ignore_clock_latency``, the
  bound (for ``rst_n`` 1000 ps in the product and 833 ps in the speed
  grade, for ``reg_rst_n`` 4000 ps in both) must be lowered by that latency
  at each corner:

  .. list-table::
     :header-rows: 1

     * - Early clock latency to the synchronizer's first flop
       - SS
       - TT
       - FF
     * - ``rst_n`` (``clk``), product
       - 243.6 ps
       - 180.5 ps
       - 144.9 ps
     * - ``rst_n`` (``clk``), speed grade
       - 252.2 ps
       - 185.9 ps
       - 148.7 ps
     * - ``reg_rst_n`` (``reg_clk``), product
       - 58.4 ps
       - 42.6 ps
       - 33.9 ps
     * - ``reg_rst_n`` (``reg_clk``), speed grade
       - 64.9 ps
       - 47.5 ps
       - 37.8 ps

  At SS the product's ``rst_n`` bound is then 756.4 ps and the speed
  grade's 580.8 ps. The latencies were read on each package's netlist,
  SPEF and functional SDC, one corner a session (release 2.0 record,
  Rebuild). The ``min_clock_tree_path`` arc of ``clk`` in the views does
  not serve here: it is the header bus entry stage's latency (129.1 ps at
  SS in the product), which is clocked ahead of the other registers.

Each timed output has two clock-to-output groups in the views. The one with
an ``sdf_cond`` holds the early times, as the comment at the top of each view
says.

Timing model tolerance
~~~~~~~~~~~~~~~~~~~~~~

Both sides of the timing-view check read the same constraints, derived from
the package's functional SDC with three changes. Port delays count from the
clock ports, since the top has no register to refer to. Driving cells are
left out, as they were when the views were written. Path delays keep the
clock latency, because a Liberty arc cannot ignore it. Any difference in
slack is then the model's error. The views hold the block's extracted
delays as tables of slew and load, so what remains is interpolation at the
5 fF load and rounding. The largest difference was 0.83 ps at SS, 0.33 ps
at TT and 0.39 ps at FF in the product, and 0.56, 0.33 and 0.34 ps in the
speed grade (``make handoff-check``, ``release-2.0-rebuild``).

The tolerance is 2 ps in both grades. That is more than twice the worst
difference and 0.2% of the product's period (0.24% of the speed grade's),
well inside the 8 ps hold and 30 ps setup uncertainty. It is also a tenth
of the smallest real fault the check guards against, a missed 5% derate on
a 400 ps clock-to-output (20 ps). A view on the wrong clock edge is off by
half a period, 500 ps in the product and 417 ps in the speed grade.

Clocks and resets
-----------------

* ``clk`` runs at 1.0 GHz in the product and 1.2 GHz in the speed grade,
  and enters on M5 at the centre of the north edge. The block's tree starts
  at that pin. Its insertion delay at SS is 265.3 ps in the product and
  273.7 ps in the speed grade (Speed grades). Sign-off's skew, 119.9 and
  143.2 ps, counts the header bus's entry register, which is clocked ahead
  on purpose (its mean arrival at SS is 180.2 and 177.6 ps); the other
  registers span 33.5 ps (273.0 to 306.5 ps) and 32.3 ps (290.6 to
  322.9 ps), by the project's clock report on the release 2.0 run. Most
  register groups and every SRAM port sit behind clock gates inside the
  block (specification, Clocks, scan and floorplan), which changes nothing
  at the block's clock pin. The chip's tree must reach the pin earlier
  than the pipes' registers by the insertion delay, which the views give
  at each corner as clock-tree arcs of the pin.
* ``reg_clk`` runs at up to 250 MHz with no phase relation to ``clk``. It
  enters on M5 at the centre of the south edge and has a separate small
  tree.
* Each clock pin of both trees is held to a 60 ps transition at SS in
  both grades, 6% of the product's period and 7.2% of the speed grade's,
  which keeps it under 50 ps at TT. The limit is set in both package SDCs
  with ``set_max_transition -clock_path``, so a chip that times the block
  from its netlist and SPEF checks it with the chip's clock driver.
* Port budgets count from the mean clock arrival at the block's registers
  at SS, TT and FF. The package SDCs name one reference register pin for
  each clock. The views include the latency in their arcs, so the top sees
  the times from the clock pins.
* ``rst_n`` and ``reg_rst_n`` are asynchronous. Each passes a two-flop
  synchronizer in its own domain, whose output acts synchronously.
  ``rst_n`` must be low for at least 32 ``clk`` and 8 ``reg_clk`` cycles.
  ``reg_rst_n`` must be low for at least 64 ``reg_clk`` cycles (256 ns)
  and 160 ``clk`` cycles. Both clocks must run during either reset. Both
  resets may be asserted together, in either order. The host keeps
  ``reg_req`` low while ``reg_rst_n`` is low: a request still held when
  the register port reset ends is taken as a new transfer.
* After ``rst_n`` the block initializes its meters for 128 cycles.
  Software then writes the profiles, which have no reset, sets the enable
  bit of CONTROL, and may set the interrupt enable.

Pins and budgets
----------------

The chip's share of each path is given as the port's input or output
delay. Minimum input and output delays are 0 on all ports. The views
carry the hold arcs and minimum clock-to-output times, so the top checks
its side of hold directly.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 10 10 10

   * - Interface
     - Ports
     - Edge and layer
     - Clock
     - Input delay
     - Output delay
   * - Pipes
     - ``desc_valid``, ``desc_meter``, ``desc_length`` in,
       ``dec_forward`` out
     - north, M5, grouped by pipe, pipe 0 westmost
     - ``clk``
     - 400 ps
     - 450 ps
   * - Header-metadata bus
     - ``hdr_in`` in, ``hdr_out`` out
     - west in, east out, M4 and M6 alternating, bit 0 southmost
     - ``clk``
     - 500 ps
     - 500 ps
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata``, ``event_irq`` out
     - south centre, M5
     - ``reg_clk``
     - 1.6 ns
     - 1.6 ns
   * - Scan (shift mode)
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - south centre, M5
     - ``clk``, chain 15 on ``reg_clk``
     - 4 ns
     - 4 ns
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - north centre, M5
     - none
     - asynchronous
     -
   * - Register clock and reset
     - ``reg_clk``, ``reg_rst_n``
     - south centre, M5
     - none
     - asynchronous
     -

* The pipe budgets leave the block 600 ps in and 550 ps out of the
  product's 1.0 ns cycle, and 433 ps in and 383 ps out of the speed
  grade's 833 ps, so the pipes' flops must sit close to the north edge.
* The bus pins take the middle 82.4 um of each side edge, 0.143 um apart.
  The entry register stands in a 5.6 um band along the west core edge and
  the exit register in one along the east edge, each flop in its pin's row
  and within 5.1 um of its pin, with the bit's port buffer between the two
  (specification, Header bus). ``hdr_in`` passes only its port buffer
  before the entry flop, and ``hdr_out`` leaves the exit flop's QN through
  its port buffer, since the exit register stores the complement of the
  entry register. Each bit crosses the block once, from entry to exit, in
  the cycle between.
* The parsers keep their 500 ps before ``hdr_in`` and the packet buffer
  its 500 ps after ``hdr_out``, with minimum delays of 0 on both. The
  block's share of each end is a few microns of wire, fixed by the
  floorplan rather than by where a flop lands. The entry register is
  clocked ahead of the block's mean register arrival, so that ``hdr_in``'s
  hold needs no buffer. Port budgets still count from the mean arrival, as
  the package SDCs state, and the views carry the early latency in their
  ``hdr_in`` arcs. The specification (Header bus) gives each grade's
  worst setup slack at SS and hold slack at FF of ``hdr_in`` and
  ``hdr_out`` from the release 2.0 run, whose packages are handed over,
  and the entry register's lead over the mean arrival.
* In shift mode both clocks run at 10 ns and each port has 40% of the
  period. In functional mode the scan ports on ``clk`` have 40% of the
  core period, 400 ps in the product and 334 ps in the speed grade, and
  ``scan_in[15]`` and ``scan_out[15]`` keep the register port's 1.6 ns.
* Signals use M1 to M7. M8 and M9 over the block carry only the block's
  power mesh, and the abstract closes M1 to M9 over the whole die, so chip
  routing passes around the block.

Supply
------

The block's supply pins are its M9 straps, VDD and VSS side by side and
1.6 um wide, a pair every 10.8 um, running north to south over the core.
The chip's grid must strap onto all of them. The block's static drop at SS,
of 0.63 V, is 1.56% on VDD and 1.87% on VSS in the product and 1.44% and
1.53% in the speed grade (Speed grades), against a budget of 3% per rail.
It is measured from ideal sources on the block's M9 straps, so it holds
only when all straps are fed.

The two drops add. On each rail a cell in the block sees the chip grid's
drop at the straps plus the block's drop. If the chip allows a total drop
of B on a rail at the block's cells, its grid may drop at most B less the
block's figure at the straps, for the product on VSS B less 1.87%. The
supply that a cell sees is reduced by the VDD and VSS drops together.

Scan
----

The block has 16 scan chains, all of ASAP7 SDFH flops. Synchronizer flops
are on no chain, and clock gates take ``scan_en`` as their test enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Ports
   * - 0 to 14
     - ``clk``
     - 963 or 964
     - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to
       ``scan_out[14]``
   * - 15
     - ``reg_clk``
     - 81
     - ``scan_in[15]``, ``scan_out[15]``

Shift runs at 10 ns on both clocks with ``scan_en`` at 1. Each chain
reaches its ``scan_out`` through an AND with ``scan_en`` and a buffer, so
``scan_out`` is 0 in functional mode. Both modes hold ``scan_en``
constant, so the transitions of ``scan_en`` itself are timed in neither.
The pattern generator should give it a whole shift period to settle.

The chains were reordered after the clock tree so that the flops of one
leaf follow each other. Where a chain passes to another leaf, SI is taken
from the inverter that already follows the previous flop's QN. The SDFH
flops have only QN, so whether a chain inverts differs from chain to chain
and does not follow its length. The pattern generator must take the
inversion from the netlist or from the ``inverts`` column of the chain
list. The chain list gives the lengths, traced on the package's netlist.

Registers whose names end in ``_n`` (``u_hdr.exit_q_n`` and nine registers
of each bank, such as ``p1_word_n``, and ``u_decide.lookup_length_n``)
store the complement of the value that the RTL's plain register held. A
pattern generator that maps RTL values onto flops must load and expect
their complement there.

Power
-----

Each grade's power on the workload at SS, with its SRAM share, is in Speed
grades. Each SRAM port's clock runs only in the cycles that it reads or
writes, since the macro view charges every clock edge. The macros rest on
the kit's fakeregfile views, which are typical only, so their timing and
power are estimates. Their power is what their Liberty and the
specification state, 3 mW for each bank macro and 2 mW for the event macro
at 1.0 GHz, scaled with the clock to 3.6 and 2.4 mW in the speed grade. The
flow and sign-off derate the macros by 10% both ways, and the package SDCs
carry that derate.

Spare cells
-----------

The block carries 1,140 spare cells in 60 clusters for metal-only
changes: in each, two SDFHx1 flops, three NAND2, three NOR2, three
inverters, a BUFx2, two AOI21, two OAI21, an XOR2 and a tie-high and
tie-low cell, all RVT. Their inputs are tied to the cluster's TIELO and
their outputs are open. The spare flops are on no scan chain and their
clock is tied, so they are on no tree and do not enter the timing views
or the scan chain list. The map in the package gives each spare's place.
A change that uses a spare flop hangs its clock pin on the nearest leaf
of ``clk`` and must be timed again, since the views hold no such flop.
Both grades carry their own 60 clusters, all unused, since MONITOR is in
the RTL.

Known weaknesses
----------------

None of these fails a check, but each bears on integration.

* The SRAM views are typical only, so paths through the macros, power and
  drop are estimates.
* The RTL check of the final netlist is not a full proof: 431 of 45,567
  compare points in the product and 382 in the speed grade rest on random
  runs of 20,000 cycles (``release-2.0-rebuild``). They are the banks'
  stage P1 registers after the SECDED decode (corrected word and error
  flags) and some check bits of the SRAM write data.
* The equivalence run pairs registers freely and holds ``scan_en`` at 0.
  The scan paths are covered by the shift simulation through all chains,
  not by equivalence.
* Mutants: sign-off's default draw leaves 6 of 54 mutants alive in both
  grades (release 2.0 run): two in the combining stage's latest flags, one
  in the register bridge's start term, two in the combining stage's packet
  sum and slot enable, and a stuck bit of a bank's SECDED syndrome
  compare. The last fails the project's SECDED check bench, which the
  release run did not include. The release 2.0 record and the run record of
  the mutant survivors give what is known of the others; where they are
  argued from states that legal stimulus cannot reach (queue entry
  overflow, the host holding its request), the arguments are not proofs.
  Four branches stay uncovered, among them the saturation of a 32-bit
  register counter, which no bench run reaches.
* DRC ran on 58 of the die's 288 windows, as the sign-off command draws
  them. It does not judge 14 rules that stock blocks also break, in which
  the release 2.0 run found 43,342 markers in the product and 43,426 in
  the speed grade. The chip's DRC of the merged layout will show them.
* The gate-level netlist uses ``ICGx8DC_ASAP7_75t_L`` before each SRAM
  clock pin. The kit models its clock gates in RVT only, so a chip
  simulation of the netlist needs a model of that cell; the project's
  (``models/clock_gate_lvt.v``) takes the RVT cell's logic.
* Registers whose names end in ``_n`` store the complement (Scan).

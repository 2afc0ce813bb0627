Speed grade and merged RTL: development runs
=============================================

Release 2.0 merges MONITOR into the RTL, adds the 1.2 GHz speed grade on
the product's outline and lays the product out anew. These are the
development runs before the release run, made from the commits named in
each section, with the flow on 6 to 8 threads per layout. The figures of
the release itself are in the release record.

First synthesis and placement at 0.833 ns
-----------------------------------------

Synthesis of the merged RTL at 0.833 ns gave 69,344 cells, 14,533 of them
registers, and 12,699.8 um2, against 66,590 cells and 12,394.6 um2 at
1.0 ns. Its own estimate missed the clock by 5 ps, on the ``hdr_out``
output budget. On the product's outline (die 235.44 x 117.72 um, core
231.12 x 113.4 um, sized by the product's netlist at 52.02%) the speed
grade starts at 53.19%.

The worst setup path into each unit's registers at SS was read on the
placed databases with ideal clocks, scan flops, OCV and uncertainty
(``make unit-paths``, commit ``2f2063c`` for the first two columns). The
placement netlist is not yet sized for timing.

.. list-table::
   :header-rows: 1

   * - Class
     - Product, 1.0 ns (ps, levels)
     - Speed grade, 0.833 ns (ps, levels)
     - Speed grade with the initialization copy (ps, levels)
   * - Queue joins
     - -157.7, 21
     - -273.5, 18
     - -153.8, 10
   * - Bank read-modify-write and bypass
     - -44.6, 15
     - -76.9, 13
     - -60.8, 19
   * - SECDED decode
     - +82.4, 11
     - -24.5, 10
     - -87.3, 14
   * - Bank write and history
     - -57.9, 16
     - -123.7, 16
     - -79.1, 18
   * - Bank stages A and R
     - +14.8, 13
     - -72.8, 12
     - +63.9, 6
   * - Decision lookup
     - +128.3, 7
     - -105.7, 7
     - -63.9, 8
   * - Sweeper
     - -97.1, 21
     - -167.6, 15
     - -108.9, 13
   * - Event queue
     - -66.9, 13
     - -17.3, 17
     - -175.8, 20
   * - Register block
     - -107.8, 12
     - -145.5, 11
     - -180.3, 22
   * - Header bus (``hdr_in`` to entry)
     - +410.5, 1
     - +243.5, 1
     - +243.5, 1
   * - Pipe inputs
     - +168.9, 3
     - +85.1, 2
     - +119.0, 2
   * - Outputs
     - +324.6, 1
     - +148.2, 1
     - +148.3, 1

The speed grade's worst path ran from ``g_bank[0].u_bank.init_count[7]``
through the eight banks' AND, ``active``, ``refill_valid`` and
``queue_take`` into the slot registers of queue 4, across the die. The
product's started at bank 6's flag. Every bank clears its SRAM with the
same counter from the same reset, so the register block now keeps a copy
and takes ``active`` from it in the same cycle. Queue joins then start at
``u_regs.pending``. The other rows move by tens of picoseconds between two
placements of nearly the same netlist, so the register block and event
queue rows of the last column are placement noise as much as change. No
further RTL change keeps every cycle at a cost that fits the outline, so
the flow closes the rest: on the first speed grade layout its own
estimate read +13.7 ps after global routing and +29.9 ps at its final
report, with 12.6% SLVT cells (commit ``2f2063c``).

Layout that failed equivalence
------------------------------

The first product layout of the merged RTL (commit ``7b6c402``) failed
sign-off's ``equiv`` and ``rtl`` (29 registers and six SRAM inputs of bank
1 differed) and ``gatesim`` (``hdr_out`` wrong from 3 ns). The project's
equivalence on the netlists of each stage found the floorplan and
placement netlists equal to synthesis and the netlist after the tree not:
``u_hdr.exit_q_n[4]`` took its D pin from
``g_bank[0].u_bank.r_payload[47]`` through four inverters. A run with pin
swaps switched off failed the same way on another bit (commit
``2fd9126``), so timing repair was not the cause.

The scan restitch after the tree reconnected the first load on the path
from a chain's old last flop to its output gate. Where that load was a
buffer that placement had put on the flop's functional net
(``u_hdr.entry_q[4]`` through ``load_slew27615`` to ``u_hdr.exit_q_n[4]``),
the buffer and its functional load moved to the chain's new last flop. The
restitch now moves the gate's own pin and removes buffers that are left
without a load (commit ``28618f2``). The product layout of that commit was
proved equal to the RTL by the project's equivalence (``EQUIVALENT``), and
both grades passed sign-off's ``equiv`` and ``rtl`` in the development
sign-off run below.

Spare coverage
--------------

The speed grade's placement stopped twice on the spare coverage guard
(19.53 um, then 19.51 um, against 19.5 um). The guard sampled every
2.16 um and kept 0.5 um under the 20 um limit for the difference to the
spare check's own samples, with the floor of the layout at 19.5 um. It now
samples as the check does and holds the check's limit, and the placements
read 19.66 um (product) and 19.69 um (speed grade), which is the spare
check's figure of release 1.4.

Review
------

A reviewer with no part in the plan read the requirements, the release
plan and the first table above before the initialization copy. Its 15
findings and the answer to each are in the design review (Release 2.0).
From them the scan budget of the speed grade became 334 ps, the speed
grade reads the product's macro places, CI runs the speed grade's early
sign-off, and every synchronizer's stages are placed side by side.

Clock tree
----------

Two faults were found on the tree (clock tree development runs on
``2f2063c``). The register clock gates were upsized after the tree, which
made the gated registers 5.4 ps earlier at SS than the tree had balanced
them. And the header bus entry branch, counted four buffers up from the
leaves, started one buffer below the root once the tree grew to eight
levels, so 311 bits of the product and 543 of the speed grade took hold
buffers. The gates are now sized before the tree and each gated branch is
trimmed to the ungated mean at SS, and the entry branch starts at the clock
port (commit ``af7d62e``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Product before
     - Product after
     - Speed grade before
     - Speed grade after
   * - Gated less ungated mean arrival at SS (ps)
     - +0.1
     - 0.0
     - -3.3
     - -0.6
   * - Branch offsets, 10th and 90th percentile (ps)
     - -6.5, +5.5
     - -7.1, +6.6
     - -12.2, +4.5
     - -5.6, +2.9
   * - ``hdr_in`` hold buffers
     - 311
     - 0
     - 543
     - 0
   * - ECO hold buffers, all
     - 509
     - 45
     - 510
     - 40
   * - Worst setup at SS, flow's extraction (ps)
     - 26.3
     - 24.8
     - 29.9
     - 25.3
   * - Worst hold at FF (ps)
     - 8.8
     - 11.7
     - 4.3
     - 10.0
   * - Worst clock slew at SS (ps)
     - 58.6
     - 53.1
     - 53.0
     - 52.8

Setup did not gain beyond the run-to-run noise of 5 to 10 ps. The entry
stage leads the mean arrival by about 57 ps at FF, and the crossing from
entry to exit keeps 29 ps of hold at FF, against 48 ps before. The SRAM
clock arrivals spread over 43 ps in the product, against 16 ps.

Global routing overflow
-----------------------

The overflow before detailed routing was read on the product and the speed
grade of ``2f2063c``: 603 and 327 tracks at the first pass, 351 and 264 at
the end of global routing, and detailed routing absorbs it in every run.
483 of 485 markers are horizontal (M6 344, M4 152 and M2 102 tracks).
About 40% lie over banks 3 and 4, where M6 is the only horizontal layer
because the macros block M1 to M4, and the rest below those two banks.

* The centre column pulls the pipelines of banks 3 and 4 in behind their
  macros, whose pins face away from it. 47 of bank 3's 142 pin cells lie
  east of it, and bank 4 has 96 below it, 26 behind and 20 in front.
* Over bank 3, 313 wires cross on M6 (the bus 124, bank 3's own 73);
  below it 1,201 cross (the sweeper 348, the bus 169, the clock 139).
  Below bank 4, 379 of 1,069 are bank 4's own.
* Markers away from the macros gather in the M5 strap columns (32 to 58%
  of them against 7% by area), where each row's stack from M2 to M5 takes
  2 of the 11 M4 tracks in every 0.54 um.

Five attempts were judged at global routing:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Extra capacity cut over the macros (region adjustment)
     - 4,494 tracks, since the adjustment only removes capacity
   * - Density caps of 40% below banks 3 and 4
     - Hot spot moved to the event macro, speed grade 493 tracks
   * - Density cap of 80% over the whole centre column
     - Speed grade setup -28.9 ps at global routing
   * - Caps along the M5 strap columns
     - No gain
   * - Caps of 60% below and behind banks 3 and 4 and behind the event
       macro (removed after global placement), a routability target of
       0.9 and M6 held back by a fifth
     - 100 and 110 tracks at the end of global routing (product, speed
       grade), setup 2 to 3 ps worse; the speed grade's floorplan check
       failed (event queue logic east of its macro's centre), and on the
       current commit the product's spare coverage became 20.24 um

None reaches zero without breaking another target, so the flow keeps its
placement and global routing settings and the overflow stays open with its
cause named. The remedy that the reports point to is to keep the logic of
banks 3 and 4 and of the event queue on their pin sides, which needs the
bank row's orientation and the centre column revisited, and fewer M4
tracks taken at the M5 strap columns.

Development sign-off run
------------------------

``make release`` of commit ``551acb1`` (the restitch fix, synchronizer
pairs, spare sampling and the initialization copy, before the clock tree
changes) ran in a development build with 6 cores a grade. Every check of
the product passed. The speed grade passed every check but ``power`` and
``ir``, which stopped because the configuration named its workload as
``test=workload`` while the speed grade's design file gives each run its
period and phase. The configuration now names that run (commit
``1cc7b07``).

The clock tree changes came after this run. On their commit both grades
were laid out again in a development build: the project's equivalence
proved both final netlists equal to the RTL, the floorplan check passed
(starting utilization 52.02% and 53.31%), and the flow's own final
report read +42.4 ps (product) and +16.4 ps (speed grade) of setup at SS.

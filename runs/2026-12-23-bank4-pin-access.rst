Bank 4 pin access at detailed routing
=====================================

The first detailed route of the whole block ended with 320 router
violations, all of them on the pin edge of bank 4, and two shorts on M6 just
inside it::

   [WARNING DRT-9910] 320 violations are left after 4 rounds; this layout does not close.
   Violations left: 105 Lef58SpacingEndOfLine on M4, 105 Metal Spacing on M4,
   53 Corner Spacing on M4, 51 Lef58EolKeepOut on M4, 2 Cut Spacing on V4, ...
     19 at ( 152.17 44.69 ) - ( 152.20 46.01 ): pins or wires hemmed in by obstructions or supply wires

Each marker pairs a bank 4 read data or address net with the macro's own M4
VDD or VSS row, 25 to 48 nm inside its east edge (x 152.222 um). The two
shorts stopped the extraction of the final report (RCX-0577). A rerun of
detailed routing with ``-spread_off_track`` left 315.

Cause
-----

The macro pins are 24 nm squares at the very edge, 24 nm from the ends of
the M4 supply rows, and are reached from the vertical M5 tracks (48 nm
pitch). Banks 0 to 2 and 5 to 7 stand at multiples of the 0.432 um bank
pitch from the core edges. Banks 3 and 4 are placed at three pitches plus the
channel width, which is not snapped, so their pin edges fall elsewhere on the
track grid. Bank 3 happened to route, bank 4 did not:

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation, pin edge
     - Pin edge (um)
     - Pin edge modulo 48 nm
     - Router violations
   * - 0, 1, 2
     - MY, east
     - 10.520, 33.416, 56.312
     - 8
     - 0
   * - 5, 6, 7
     - R0, west
     - 181.288, 204.184, 227.080
     - 40
     - 0
   * - 3
     - R0, west
     - 85.378
     - 34
     - 0
   * - 4
     - MY, east
     - 152.222
     - 14
     - 320

Experiments
-----------

Both ran the committed flow from the synthesized netlist through detailed
routing in a private work folder, with a changed copy of the macro placement
script and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - As placed
     - Banks 3 and 4 snapped
     - Bank 4 snapped
   * - Bank 3 pin edge (um)
     - 85.378
     - 85.536
     - 85.378
   * - Bank 4 pin edge (um)
     - 152.222
     - 152.064
     - 152.064
   * - Router violations
     - 320 (bank 4)
     - 315 (bank 3, 78 of them shorts)
     - 0
   * - Gcell edges over the adjusted capacity
     - 258
     - not read
     - 264
   * - Setup WNS after global route, SS (ps)
     - +11.8
     - not read
     - +15.0

In the third column the east half is placed at
``$core_right - [snap $offset 0.432] - $bank_width``, and bank 3 keeps its
place. A pin edge at 0 nm modulo 48 nm thus routes when it faces east and
fails when it faces west, so no single snap serves both halves. The flow takes the
measured positions and leave the rule open.

Fix and what is unchecked
-------------------------

* The east half of the bank row is to be placed with the snapped offset, as
  in the third column. The layout of this pass still has bank 4 as placed.
* The event macro keeps its place, so its gap to bank 4 shrank from 18.43 to
  18.27 um, and the rows between the two halos from 14.11 to 13.95 um. Rows
  under 14 um get no tap cell. The event macro's place should follow the
  snapped bank 4, and taps there were not checked.
* Only detailed routing was run for the experiments: no final report, GDS or
  sign-off.

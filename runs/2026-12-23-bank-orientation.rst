Bank orientation against the placed pipelines
=============================================

These runs use the RTL as it stood at the time, synthesized in a private
build with the project's synthesis step, because the shared netlist did not
exist yet. The two runs differ in the RTL as well as in the floorplan, so
their timing is not a before-and-after of the floorplan. Timing is at SS
with ideal clocks and placement parasitics, and rests on the typical-only
SRAM views, so it is an estimate.

The first bank row put banks 1 and 2 (and 5 and 6) back to back, each pair
facing outward into shared channels. The floorplan check measures where the
logic on each macro's data and address pins lies, and after placement the
pipelines of all eight banks had moved towards the centre column::

   FAIL: macro g_bank[1].u_bank.u_ram.u_macro faces west but its logic lies at x 57.9 um
   FAIL: macro g_bank[6].u_bank.u_ram.u_macro faces east but its logic lies at x 195.6 um

Every bank was then turned to face the centre column, each followed by its
own channel. That placement left bank 3 alone with its pin logic behind it,
because the centre column's own logic filled the channel in front of it::

   FAIL: macro g_bank[3].u_bank.u_ram.u_macro faces east but the logic on its
   pins lies at x 69.4 um

74% of those cells lay west of the macro, in bank 2's channel. Bank 3 (and
bank 4 in mirror) now faces outward into a double channel shared with bank
2 (and 5), and the event macro moved from the centre line to the east part
of the centre column, 18.36 um from bank 4, so that the rows behind it keep
their length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Banks facing the centre
     - Banks 3 and 4 turned outward
   * - Floorplan check
     - FAIL (bank 3)
     - PASS
   * - Setup WNS / TNS at SS (ns)
     - -0.082 / -0.972
     - +0.033 / 0
   * - Hold WNS before the clock tree (ns)
     - -0.010
     - -0.010
   * - Gcell edges over the adjusted capacity, bank row
     - 506 (610 tracks)
     - 198 (248 tracks)
   * - Cell area after placement (um2)
     - 15098
     - 14451

Global routing on a copy left no real overflow in either run: every edge
over the adjusted capacity (25% of M2 to M7 held back) still had free
tracks. What remains is horizontal, in the bank row and just south of it,
where the bus crosses on M4 and M6 beside the macros.

Not checked: detailed routing of the bank pins, and whether the outward
banks 3 and 4 stay right once the RTL settles. The check runs at every
placement, so a change will show.

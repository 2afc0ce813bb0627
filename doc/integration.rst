Saurashtra-SC integration notes
===============================

Saurashtra-SC is delivered as one hard block, ``saurashtra_sc``, with its
GDS, LEF abstract, Liberty timing views, netlist, SPEF and SDC. These notes
say what the chip has to provide around it. Port timing and the register
map are in *Saurashtra-SC interface*.

Clocks and resets
-----------------

* ``clk`` runs at 1.0 GHz and enters at the centre of the north edge. The
  block's tree starts at that pin, so the chip balances the pin itself
  against the pipes' registers. Port budgets count from the mean arrival
  at the block's port registers, which the Liberty views include.
* ``reg_clk`` runs at up to 250 MHz with no phase relation to ``clk`` and
  enters at the centre of the south edge.
* ``rst_n`` and ``reg_rst_n`` are asynchronous and synchronized inside, so
  they need no timing at the chip level beyond their minimum lengths: at
  least 32 ``clk`` and 8 ``reg_clk`` cycles for ``rst_n``, at least 64
  ``reg_clk`` and 160 ``clk`` cycles for ``reg_rst_n``, with both clocks
  running.
* After ``rst_n`` the block initializes its meters for 128 cycles. Software
  then writes the profiles, sets the enable bit of CONTROL, and may set the
  interrupt enable.

Placement at the chip level
---------------------------

* The four ingress pipes abut the north edge, pipe 0 westmost. Their
  descriptors need 400 ps of the cycle and the decisions leave 450 ps, so
  the pipes' own flops must sit close to the edge.
* The header-metadata bus enters on the west edge and leaves on the east
  edge, in bit order with bit 0 southmost, on M4 and M6. It has 500 ps at
  each end.
* The register port, ``event_irq``, scan and ``reg_clk``/``reg_rst_n`` are
  at the centre of the south edge.
* Signals use M1 to M7. The block's supply pins are its M9 straps, which
  the chip grid must strap onto. M8 and M9 over the block carry only the
  block's own power mesh.

Scan
----

The block has 16 scan chains, 15 on ``clk`` and one on ``reg_clk``, driven
from ``scan_in`` and read at ``scan_out`` with ``scan_en`` high. Shift runs
at 10 ns on both clocks. The chains are made of ASAP7 scan flops whose only
output is inverted, so a chain may invert the data: the chip's pattern
generator must use the netlist, not the chain order alone. Synchronizer
flops are not on any chain.

Power
-----

The block runs from one supply at 0.63 V (SS). Its static drop is held to
3% of the supply with 3 mW for each bank macro and 2 mW for the event
macro. The chip's share of the drop must be budgeted on top of the
block's own, since the two add.

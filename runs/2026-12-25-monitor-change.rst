Monitor change in metal: development runs
=========================================

Release 1.5 adds MONITOR (CONTROL[5:2]) as a metal-only change on release
1.4's base layers. These runs took the reviewed plan to the patch table of
commit ``50b6288`` and later. Each ran in the development build on release
1.4's final database, which equals release 1.4's run by the hash list
(DEF, netlist and parasitics byte for byte, the GDS with its dates zeroed).
The figures at SS are the flow's own extraction unless marked as sign-off's.

Patch stage
-----------

The patch table names each pin that moves and its new net. The stage
disconnects each such pin from its old net, the spare's tie included, and
connects it to the new one. A net that loses a pin loses its wires; a net
that only gains pins keeps them. A routing session from the patched DEF
turns every other routed net into a special net with its shapes as fixed
special shapes (78,751 nets, 1,894,296 shapes), routes the patch nets
globally and in detail, and writes them out; their entries are spliced
into the patched DEF. The flow's final report and GDS then run on it in the
``monitor`` variant. The whole stage takes about 1.5 minutes.

In the final table 65 nets are patch nets: 36 new, 16 that lost a pin and
13 that only gained pins (the two clock leaves, four scan enable and data
nets among them). On those 13 the router kept every old segment but one to
four, which it split where a branch joins. Detailed routing ended with no
violation after seven iterations, and no antenna was found. The comparison
of the final DEF with release 1.4's found all 79,628 nets outside the patch
unchanged, and the power nets below M8 unchanged shape for shape.

Three layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - At SS
     - A: plan as reviewed, 28 cells
     - B: flops beside the leaves
     - C: release table, 36 cells
   * - Slowest clock pin, leaf 0 / leaf 3 (ps)
     - 51.5 / 56.8
     - 44.7 / 49.1
     - 52.7 / 47.3
   * - Worst setup through the read-back (ps)
     - -96.4 (bit 5)
     - -7.9 (bit 3)
     - +129.9
   * - Worst slew on a patch net (ps, limit 320)
     - 360.2 (MONITOR[1] north)
     - 367.5 (``!select_control``)
     - 216.1 (MONITOR[2]'s QN)
   * - Hold at FF through the patch (ps)
     - +48.2
     - +48.2
     - +50.1

Layout A followed the reviewed plan: flops in four clusters 15 to 20 um
from their leaves, the read-back as two cells on each read data flop's
input, and each flop's QN running 80 um north. Leaf 3 read 56.8 ps at a
spare flop, and every pin of that leaf rose by 12 ps. The read data flops
had 106.6, 126.9, 101.2 and 79.5 ps of setup slack in release 1.4, and the
two x1 cells with their wires took 82 to 176 ps of it. Each flop's QN
reached 316 to 360 ps of transition.

Layout B put the flops beside sinks of their leaves and drove the bits
north with a BUFx2 or an XOR2x2 with its other input tied. The read-back moved
into one AND term of the read multiplexer's product for each bit, a term
that is 1 whenever CONTROL is read and has 183 to 193 ps of slack. Bit 3's
term stood 19 um from its cluster and lost 191 ps; the shared
``!select_control`` net, driven by an INVx1, reached 367.5 ps.

Layout C takes other terms, with 187 to 271 ps of slack: bits 2 and 3 into
``spare_c14`` at 12 and 14 um of detour, bit 4 into ``spare_c09`` and bit 5
into ``spare_c16``, where a BUFx2 drives
``!select_control``, and clocks MONITOR[2] from ``spare_c14`` on leaf 0.
Every path through the patch has positive slack in both modes at SS and
FF, and no patch net breaks a slew, load or fanout limit.

A first version of layout C drove pipes 1 and 2 north through an XOR2x2
with its other input on the cluster's TIEHI. Its whole sign-off run in the
working build passed every check but two: ``record``, which had no row for
the new configuration yet, and the goal ``cells_added``, which read 2. The
two TIEHI cells had no connection in release 1.4, and the frozen
comparison counts a cell that gains its first connection as added, though
``base_layers`` found every cell in its place. The XOR's other input now
stays on the cluster's tie-low, the XOR passes ``!monitor`` on, and an
inverter at the decision stage gives ``monitor`` to the forward term, so
the change still uses 36 spares.

Equivalence
-----------

The ``rtl`` check proved layout A against the patched RTL (1,014 s, 400 of
45,543 points on random cycles, all of them SECDED check bits, as in
release 1.4). The ``equiv`` check against the whole re-synthesis of the
patched copy left 19 SRAM inputs undecided in both runs: with the
configuration's time-outs (1,046 s) and with them 2.7 times longer
(854 s). All 19 are SECDED check bits of banks 1, 2, 3, 5 and 6, whose
parity trees the re-synthesis grouped in another way (the synthesis met
its estimate with 1 ps to spare in place of 6, with 356 cells fewer), and
a parity tree of 49 register bits is not paired with one of another
grouping. The third attempt grafts the input cones of the 12 registers
that the RTL patch changes (``monitor[3:0]``, ``read_data[5:2]``,
``forward_q[3:0]``) from that re-synthesis onto release 1.4's synthesis
(447 gates copied, 171 swept). ``equiv`` against it passed in 102 s. A
first graft had renamed a leaf that shared its name with a register of
the other netlist, which the registers run of the bench caught on the
grafted netlist (METER_STATE read 0x313 for 0x31f) and ``equiv`` as well.

Not run here
------------

The mutant and polarity proofs, the cell and power accounts and the gate
report concern release 1.4's RTL and layout and were not run again on the
change; the release 1.5 run records what it ran.

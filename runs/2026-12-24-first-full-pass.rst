First full pass: clock tree to sign-off
=======================================

Two passes took the placed block (``PROFILES`` = 8) through the clock tree,
routing, the final report, the ECO stage, the block views and a whole
sign-off run. The second pass is the one of record: it runs the scripts as
they now stand. Timing is the flow's own, from extracted parasitics, at SS
for setup and FF for hold.

Clock tree
----------

The SRAM clock pins are taken off clk before the tree is built and hung on
the nearest register leaf afterwards. All 18 landed 3 to 7 um from their
leaf driver, and the retune that follows kept the skew bound::

   [INFO CTS-0901]  Latency 253.3 - 266.5 ps, skew 13.2 ps, largest slew at a register 45.2 ps, wire 26583 um
   [INFO CTS-0901]  Latency 77.1 - 78.3 ps, skew 1.1 ps, largest slew at a register 18.1 ps, wire 194 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 118.5 ps before its last register.

scan_en already had its buffer tree from placement repair (64 pins at most
on any net), so the fallback tree in ``flow/cts.tcl`` did not run and is
untried. The repair after the tree added 517 buffers for setup and 5,965 for
hold, most of them on scan shift paths into SI pins (-59.7 ps before repair).

Faults found by the first pass
------------------------------

The first pass ran the same stages with the router's own options still in
the layout scripts. Its sign-off run was stopped after 21 of its checks to
leave time for the second, and showed three faults that the second pass
mends in ``flow/cts.tcl``::

   FAIL  structure  fail drivers: 1 nets with drivers that can fight not listed under [[allow]]
                    what = "drivers": scan_out[0]
   FAIL  equiv      fail registers: 1 of 14483 registers' next states differ from the
                    synthesised netlist: u_combine.g_queue[5].update_packets_q[5]
   FAIL  electrical fail port_buffers: 7 ports meet logic with no buffer or pad between:
                    scan_out[15], scan_out[4], scan_out[5], scan_out[6], scan_out[7] and 2 more

* The scan stitch moves scan_out[0] to the end of chain 0 but leaves the
  tie net that still feeds ``update_packets_q[5]`` under the name
  ``scan_out[0]``. A netlist reads that as the port's net, which gives it two
  drivers and ties the register's input to the chain. The net is now renamed
  ``scan_out_0_inner`` before the tree.
* 13 of the 16 scan_out ports were joined straight to their last flop's
  output net, which also feeds logic. Each now gets a BUFx2 of its own.

The first pass also showed that the final report's extraction stops at the
two shorts of the first detailed route (RCX-0577), and with it the GDS. The
router's extraction now goes past such faults in the final report and the
ECO (``tools/``), while the block views still refuse them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
     - Run time
   * - Clock tree, after repair
     - +24.8 / 0
     - +20.0
     -
     -
     - 14,586 before repair
     - 2:05
   * - Global route, after repair
     - +12.6 / 0
     - +20.0
     - 0 (272 edges over the adjusted capacity)
     -
     - 15,107
     - 0:50
   * - Detailed route
     -
     -
     -
     - 319
     - 15,107
     - 1:06
   * - Final report, extracted
     - +20.1 / 0
     - +4.7
     -
     - 319
     - 15,107
     - 0:20
   * - ECO
     - +20.1 / 0
     - +14.0
     -
     - 322
     - 15,108
     - 1:00

The ECO found no setup miss and no hold miss at zero margin, padded 8 hold
endpoints, rerouted 22 nets and left the layout otherwise as it was. The
final database holds 87,122 standard cells (11,044 buffers, 19,468
inverters), 4.7% of them SLVT, and 57% utilization. The flow's own drop
analysis read 2.16% on VDD and 2.80% on VSS, with the supply over every M9
strap.

All router violations lie on the pin edge of bank 4, as in the first pass.
Their cause and a tested fix are in the run record on bank 4 pin access.

Sign-off
--------

The whole run (four cores) took 72 minutes and ended in SIGNOFF FAIL. It
passed lock, design, bench, coverage, size, structure, equiv, rtl,
crossings, placement, macros, grid, lvs, parasitics, corners, slack,
electrical, sdc, constrained and exceptions. Slack passed in both modes at
SS, TT and FF (setup +24.7 ps, hold +8.1 ps), and mutants and goals passed.
Sign-off's own extraction gave these slacks (ps), with 248 ps of clock
latency, 62 ps of skew and 40 ps of port skew:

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
     - +24.7
     - +214.7
     - +283.3
     - +37.8
     - +21.5
     - +8.1
   * - shift
     - +5549
     - +5672
     - +5744
     - +37.8
     - +21.5
     - +8.1

These failed, and each stands in the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 323 markers
     - bank 4 pin edge, as in the router's own report
   * - drc
     - 5 markers at bank 4, 117 M6.W.2 and 15 V7.M7.EN.1
     - bank 4 pin edge, and the supply grid's strap columns (not diagnosed)
   * - clocks
     - 112.8 ps clock pin slew at TT (at most 60), 201 pins
     - the worst on a leaf that also drives the bank 1 SRAM clock pins
   * - gatesim
     - 12 of 24 items
     - every run on the final netlist: the bench expects scan_out at 0
   * - power, ir
     - no figure
     - the workload fails on the final netlist for the same reason
   * - record
     - no row
     - no run was written with ``--record``

The project's own checks came after it in the same target. While the run
went on, the scan stitch script changed in the work tree, so the audit's
rebuild of the stage views placed and routed the block again with that
script. Every stage of that newer layout passed the audit (SLVT 4.7% at the
end), and the floorplan check failed on its placement::

   FAIL: chain 0 branches or breaks after 959 flops
   FLOORPLAN CHECK FAIL

The layout that was signed off was not held to the floorplan check, and
``build/flow`` now holds the newer one. The block views in
``build/handoff`` are those of the signed-off layout.

Not checked
-----------

* Hold at sign-off against the flow's +4.7 ps before the ECO: the ECO's
  figure rests on the router's extraction, not sign-off's.
* The ``make signoff`` target was run from built stages, not from a clean
  checkout.

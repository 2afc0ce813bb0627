Release 1.1: the header bus registered at its edges
===================================================

Release 1.0 let the placer spread the header bus's two register stages
along the bus: 245 entry flops stood in the east half and 327 exit flops in
the west half, so those bits crossed the block twice, and the worst static
drop sat on a column of ``hdr_out`` port buffers between banks 0 and 1.
This pass holds the entry register in a band along the west core edge and
the exit register in one along the east edge, clocks the entry stage for
its port budget, checks every bit's pin-to-flop and pin-to-buffer distance,
and signs the result off as release 1.1. The RTL is that of release 1.0.

Runs named here:

* ``release-1.0``: the recorded run of commit ``cf0ebb2`` (release 1.0 run
  record), the "before" of every table;
* ``bands-1``: the flow of commit ``cda2cac``'s floorplan with the bus
  flops released at the clock tree step and the stage on the tree's own
  leaves, through the ECO, threads pinned at 4;
* ``clock-2`` to ``clock-5``: the clock tree step on the same placement,
  one entry-stage clock scheme each, the flops released as in ``bands-1``
  (below);
* ``dev-2``: the flow and a whole sign-off run (not recorded) of the
  scheme chosen, with the bus flops held in place, at commit ``cda2cac``;
* ``dev-3``: ``dev-2`` with the ECO of commit ``1861491``, its clock report
  and sign-off runs of single checks;
* ``candidate-1``: commit ``cdc6433`` cloned afresh, ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8``, 75 minutes: SIGNOFF FAIL, 27
  passed, electrical failed (below); every project and package check
  passed;
* ``candidate-2``: commit ``2a59b3c`` cloned afresh, the same command,
  stopped once sign-off's structure check had failed (below);
* ``release-1.1``: commit ``ffc7276`` cloned afresh, the same command,
  84 minutes (with a CI trial running beside it for 28 of them).

Bands
-----

Each band is 5.616 um wide and spans the bus pins' rows (specification,
Header bus, for the sizing). A placement script puts each flop in the row
that holds its pin, or the next row nearer the pin where snapping the pins
to their tracks put two bits there already, 0.864 um in from the core
edge; after global placement a second script puts each bit's port buffer
between the end cap and its flop. Banks 0 and 7 moved in to 7.776 um from
the core edges. The other banks and the event macro kept their places:
with all eight banks moved in and 13 um channels, the first placement left
the read logic of banks 1 and 2 under the banks rather than in front of
their pin edges, and the floorplan check failed them (mean x of their pin
logic 0.3 and 2.0 um behind the banks' centres).

In ``bands-1`` the flops were released at the clock tree step, and the
legalizing after the tree and the hold repair pushed 29 exit flops up to
10 um out of the east band. They now stay fixed to the end, and the other
cells move instead.

Entry stage clock
-----------------

On the tree's own leaves the entry flops came 5 ps after the mean at FF,
and ``hdr_in[300]``'s data stood 31 ps short of its hold check at FF before
repair (port buffer 12.8 ps, late clock 166.2 ps, uncertainty 8 ps, hold
time 7.9 ps). The schemes tried at the clock tree step, each on the same
placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Entry leaves fed from
     - Entry flops' late arrival at FF (bit 300)
     - Hold buffers at the tree step, ``hdr_in`` paths / all
   * - ``bands-1``
     - their own tree, 7 buffers deep
     - 166.2 ps
     - 2,617 / 3,952
   * - ``clock-2``
     - the second level, 3 buffers up, no trunk
     - 137.8 ps
     - 1,152 / 2,659
   * - ``clock-3``
     - the second level through one BUFx16f trunk
     - 125.5 ps
     - 908 / 2,346
   * - ``clock-4``
     - the first level through one BUFx16f trunk
     - 117.8 ps
     - 522 / 1,972
   * - ``clock-5``
     - the first level through two trunks, BUFx12f leaf drivers
     - 128.5 ps
     - 509 / 1,917

``clock-4`` is the scheme kept: the stage is four buffers deep and
clocked some 40 ps before the mean at FF. ``clock-5`` took 13 fewer
buffers on the bus but clocked the stage 6 ps later on average, since the
second trunk and the larger leaf inputs load the 108 um wire from the
first level to the band, which sets the delay. The registers of other
logic that shared the entry leaves (37 in the release run) move to the
nearest ordinary leaf, and each leaf that takes some is driven one clock
cell larger: in ``dev-2``, without that, one BUFx6f leaf left with 40
registers reached 63.6 ps at SS, over the 60 ps clock transition limit.
The sign-off configuration lists the entry register under
``[[timing.offset]]``.

Setup and clock transition after routing
----------------------------------------

``dev-2`` passed the whole sign-off run, but two figures had moved the
wrong way, and the causes were in the paths:

* Setup at SS fell to +16.8 ps, on bank 4's change flag
  (``c_from_w`` to ``w_byte_changed``: a fanout of 55, then eight OA332
  gates, launched 43 ps later than captured across two gated branches).
  The ECO read the same path at +10.0 ps with its own extraction and,
  repairing to a margin of 0, left it. It now repairs setup to 25 ps: on
  ``dev-2``'s routed database, an ECO with that margin alone made 12 cell
  swaps, 11 of them to a faster threshold, and a sign-off run of the slack
  check alone then read +34.5 ps.
* The project's clock report failed at SS: besides the leaf above, a
  level-3 BUFx16f net reaching four of bank 3's clock gates 40 um away
  read 62.4 ps, against 52 ps in the tree step's estimate. The ECO now
  reads every clock net's worst load slew on its extraction and mends any
  over 57 ps (specification, Clock transition). In the release run that
  net read 59.9 ps; the ECO gave its four slowest loads a buffer of their
  own and upsized two gated-branch drivers. Splitting off the farthest half of the
  loads instead, as first tried, put the extra buffer in front of five
  trunk buffers and raised the flops' skew at SS from 26 to 48 ps; split
  by slew, it is 37.8 ps in the release run (project clock report).

The candidate runs
------------------

The first clean-checkout run failed one item of sign-off's electrical
check: ``scan_in[0]`` met logic with no buffer between. The scan inputs are
stitched after placement buffers the ports, so each chain's first SI hangs
on its pin unless the hold repair puts a buffer there, as it did in release
1.0. With the entry register clocked early, chain 0's first flop,
``u_hdr.entry_q[0]``, needed no hold buffer, and its SI took the pin's net
straight across 97 um. The clock tree step now gives every input port other
than the clocks that reaches a cell other than a buffer a BUFx2 of its own
beside the pin (the 16 scan inputs), as it already did for outputs.

The second candidate's netlist joined each ``scan_in`` pin to a net of
another name (``scan_in_0_port``) by an assign, and sign-off's structure
check read the 16 pins as unread and the buffers' inputs as undriven. The
net between pin and buffer now carries the port's name. The buffers
changed the placement a little, so the release run's figures below differ
from ``candidate-1``'s by a few picoseconds and a few dozen cells.

Before and after
----------------

``release-1.0`` against ``release-1.1``, the same RTL. Distances are from
the floorplan check on each run's final DEF with the 5.616 um bands (the
release 1.0 layout has no bands, so its figures measure how far it was
from them); bus slacks from ``scripts/bus_figures.py`` on each run's
sign-off facts; the rest from each run's sign-off report, flow logs and
``ir/*.voltage.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Bus flops outside their band (entry, exit)
     - 556, 507
     - 0, 0
   * - Bus port buffers outside their band (in, out)
     - 427, 420
     - 0, 0
   * - Pin to flop, median / largest (in; out)
     - 18.6 / 230.9 um; 202.1 / 221.6 um
     - 3.73 / 5.09 um; 3.73 / 5.09 um
   * - Pin to port buffer, median / largest (in; out)
     - 13.8 / 92.0 um; 153.2 / 216.1 um
     - 2.44 / 2.82 um; 2.44 / 2.82 um
   * - Cells on the bus paths besides port buffers, flops and inverters
       (input; output)
     - 1,423; 250
     - 480 hold buffers; 0
   * - Cells on the crossing
     - 589
     - 1,761 (three inverters a bit, the crossing now 225 um long)
   * - Bus wire, input / crossing / output
     - 63.4 / 7.5 / 78.0 mm
     - 4.1 / 143.4 / 5.0 mm (crossing 55% M6, 32% M4)
   * - Hold buffers, tree step + ECO
     - 2,699 + 2
     - 1,791 + 7
   * - Placed cells
     - 83,667
     - 84,596
   * - Setup slack, func, SS / FF
     - +32.3 / +245.2 ps
     - +36.6 / +360.4 ps
   * - Hold slack, func, SS / FF
     - +36.2 / +10.0 ps
     - +47.2 / +14.2 ps
   * - ``hdr_in`` setup at SS, worst / median
     - +107.2 (``hdr_in[146]``) / +252.3 ps
     - +258.5 (``hdr_in[513]``) / +265.8 ps
   * - ``hdr_out`` setup at SS, worst / median
     - +130.7 (``hdr_out[261]``) / +221.5 ps
     - +249.5 (``hdr_out[43]``) / +303.1 ps
   * - ``hdr_in`` / ``hdr_out`` hold at FF, worst
     - +15.7 / +60.6 ps
     - +20.2 / +54.1 ps
   * - Crossing, setup at SS / hold at FF, worst
     - +364.4 / +18.8 ps
     - +323.3 / +82.1 ps
   * - Worst static drop, VDD / VSS
     - 2.49% / 2.51% at (22.6, 72.1) um, ``hdr_out`` buffer ``output1091``
     - 1.53% / 1.57% at (45.1, 53.2) um, clock buffer ``clkbuf_2_0__f_clk``
   * - Power on the workload at SS
     - 99.71 mW
     - 99.55 mW
   * - Routed wire length
     - 741,885 um
     - 736,407 um
   * - Global route: overflow (total congestion) / wire length
     - 238 / 923,735 um
     - 258 / 918,739 um
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - Clock skew at SS: sign-off / other flops (clock report) / port skew
     - 28.8 / 32.8 ps / 15.5 ps
     - 115.1 / 37.8 ps / 12.9 ps
   * - Project clock report, worst clock pin slew at SS
     - 58.4 ps
     - 56.6 ps

The global router's total congestion rose from 238 to 258 edges, all with
free tracks (detailed routing clean); its tightest spot is now beside the
event macro at (116.3, 39.9) um, 110% of what detailed routing can fill.
Sign-off's clock skew now counts the entry register, clocked 95 ps ahead
of the other flops' mean at SS on purpose and listed as such; the other
flops span 37.8 ps.

Where the drop went
-------------------

The worst drop of release 1.0 sat on the column of ``hdr_out`` port buffers
that the placer had put between banks 0 and 1, far from their pins: 576
output buffers switching with the bus in a 2.4 um channel row beside a
bank, fed through the short rails of rows cut by the macros. Those buffers
now stand at the east core edge beside their pins, where the band rows are
full-width rows of the core's edge and the worst drop in either band is
5.6 mV (0.9%). The worst point moved to ``clkbuf_2_0__f_clk`` at
(45.1, 53.2) um, a BUFx12f of the clock tree's second level in the channel
between banks 1 and 2, at the edge of bank 2's halo: it switches every
cycle and sits on rows cut short by the two banks. At 9.7 mV (VDD) and
9.9 mV (VSS) it is 1.5% of 0.63 V, against 15.8 mV before.

What stays open
---------------

* 480 of the 576 ``hdr_in`` bits still take one hold buffer, a few
  picoseconds short of the flow's 20 ps repair margin with the stage as
  early as the wire from the first level allows.
* The ECO's clock mend adds a buffer's delay (some 30 ps at SS) to the
  branches it splits off, so the flops' skew at SS rose from 32.8 ps
  (release 1.0) to 37.8 ps, within sign-off's clock checks.

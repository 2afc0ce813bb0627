# Saurashtra-SC

Saurashtra-SC is the broadcast and unknown-unicast storm control array of a
2.4 Tb/s campus switch. It meters 1,024 meters (256 logical ports with four
storm classes each), each with a byte bucket and a packet bucket, and answers
four descriptors per cycle from the four ingress pipes with a forward or
suppress bit four cycles later. It also carries the 576-bit header-metadata
bus from the parsers to the packet buffer in exactly two cycles. The block,
`saurashtra_sc`, is built flat on ASAP7 with a reduced, yield-approved cell
list at 1.0 GHz, with eight 128x64 meter-bank SRAMs and one 64x64 event SRAM.

![Final layout after the ECO: bank row across the middle, event SRAM in the centre column, clock tree wires drawn](doc/layout.png)

**Release 1.3 is commit `4a12cfd`.** `make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=8` from a clean checkout of that commit ended in SIGNOFF PASS:
28 checks passed and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, and record, whose figures that run wrote to
`runs/signoff.csv`). The same target built the hand-off package, and the
package checks and every project check passed and failed on their bad
inputs as intended. The run took 70 minutes and is recorded in
`runs/2026-12-25-release-1.3.rst` (`release-1.3` in `runs/runs.csv`).
Release 1.3 recovers power and area with the function unchanged. It gates
the clocks of the register groups that load rarely and of each SRAM port,
stores the complement in 2,136 flops whose QN then needs no inverter, gives
each profile field its own clock gate, and repairs hold at its causes
(`runs/2026-12-25-recovery.rst`, from the power and layout growth accounts
of release 1.2). Logic power fell from 23.82 to 18.88 mW and the whole
block from 99.55 to 59.07 mW on the workload at SS; placed cells from
84,596 to 75,849. The standard-cell area came down to 11,972.6 um2,
short of the 11,700 um2 that the recovery aimed at (below).
Release 1.2 was commit `5a1d0df` (`runs/2026-12-24-release-1.2.rst`),
which strengthened the bench, release 1.1 was commit `ffc7276`, which
registered the header bus at its edges (`runs/2026-12-24-release-1.1.rst`),
and release 1.0 was commit `cf0ebb2` (`runs/2026-12-24-release-1.0.rst`);
those three have the same RTL. The layout picture above was drawn from the
release 1.3 run. Chip integration starts from `doc/integration.rst`.

## Targets and results

Every figure comes from the release 1.3 run. Timing rests on the
typical-only SRAM views and is an estimate for paths through the macros.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +35.6 ps (TT +275.4, FF +365.2) | met |
| Hold, func | 8 ps uncertainty, SS and FF | +11.8 ps at FF, +35.7 ps at SS | met |
| Shift mode | 100 MHz, 40% port budgets | setup +5.60 ns, hold +11.8 ps | met |
| Throughput | 4 descriptors per cycle | 4.0, no update dropped | met |
| Decision latency | at most 4 cycles pin to pin | 4 | met |
| Refill interval | every meter every 1,024 cycles | 1,024 | met |
| Header bus | exactly two cycles, registered at entry and exit, 500 ps to each neighbour | 0 of 1,152 flops and 0 of 1,152 port buffers outside their 5.6 um bands; pin to flop 3.73 um median, 5.09 um largest (bound 8.32 um); port slacks at SS +276.0 ps worst, +293.8 median (`hdr_in`) and +284.8 ps worst, +341.3 median (`hdr_out`); `hdr_in` hold at FF +16.9 ps with no hold buffer; crossing +413.2 ps worst at SS, hold +33.5 ps at FF | met |
| Size | about 53,000 cells, `PROFILES` 8 to 24; the size check allows 79,500 | 66,937 synthesized at `PROFILES` = 8, 75,849 placed | within the check, above the plan |
| Outline | 2:1, long side east-west; die at most 28,227 um2 | 237.6 x 118.8 um (28,226.9 um2), held since release 1.0 | met |
| Starting utilization | 52% | outline sized for 51.6% (release 1.0 netlist); the release 1.3 netlist fills 50.7% of it (54.6% final) | see open items |
| SLVT share | at most 35% of instances | 4.3% final | met |
| Cell list | approved cells only | audit passes on all seven netlists, synthesis to ECO | met |
| Clock skew, port skew | sign-off's bars | 131.9 ps with the entry register clocked ahead on purpose (35.9 ps over the other flops at SS), port skew 25.3 ps at SS | met |
| Clock-pin slew | 60 ps at TT (sign-off); 60 ps at SS on every clock network pin (SDC, project clock report) | 34.4 ps at TT; 58.3 ps at SS, 52.8 at TT, 52.1 at FF of 16,799 pins | met |
| Routing, DRC | no marker | 0 router violations, 0 DRC markers in the judged rules, LVS pass | met |
| Static IR drop | 3% per rail | 1.31% VDD, 1.46% VSS | met |
| Power | reported | 59.07 mW on the workload at SS, 40.20 mW of it in the SRAMs | reported |
| Timing exceptions | each with a reason | 328 endpoints under exceptions | met |
| Gate simulation | bench passes on every netlist | synthesized and final netlists pass | met |
| Coverage, mutants | 90% lines and branches; sign-off's bars | 100% lines, 98.1% branches; 28/30 and 17/20 in the default draw; the new survivor (a slot enable) is caught by the bank queue check (`make combine-check-bad`) | met |
| Scan | at most 16 chains | 16: 15 of 962 or 963 flops on `clk`, one of 81 on `reg_clk`; shift simulation passes on the final netlist | met |
| Hand-off views | checked against the block | abstract, SS/TT/FF views within 0.76 ps (2 ps allowed), both SDCs stand alone | met |

The power and area recovery of release 1.3 had targets of its own, against
the release 1.2 run:

| Target | Release 1.2 | Release 1.3 | Status |
|---|---|---|---|
| Logic power (power less the SRAM macros) at least 15% lower | 23.82 mW | 18.88 mW (20.7% lower) | met |
| Placed standard cells at most 78,000 | 84,596 (72,130 synthesized) | 75,849 (66,937 synthesized) | met |
| Standard-cell area at most 11,700 um2 | 12,299.9 um2 | 11,972.6 um2 | missed, best of four attempts |
| Hold buffers at their cause | 2,146, 480 on `hdr_in` | 1,893, none on `hdr_in` | done |
| Clock gates | 66 | 236, each enable timed on its gate's clock (worst setup slack +105.7 ps at SS) | done |
| SRAM power | 75.73 mW | 40.20 mW | reported |

## Hand-off package

`make signoff` writes it to `build/handoff/`, all from the database after
the ECO, and `doc/integration.rst` describes each file and its checks:

* `saurashtra_sc.gds` and `saurashtra_sc_macros.txt`, the note on the
  SRAM macros, which the GDS holds as empty cells;
* `saurashtra_sc.lef`, the abstract;
* `saurashtra_sc_SS.lib`, `_TT.lib` and `_FF.lib`, functional timing
  views, each written in a session of its own;
* `saurashtra_sc.v` and `saurashtra_sc.spef`;
* `saurashtra_sc_func.sdc` and `saurashtra_sc_shift.sdc`, resolved to stand
  alone;
* `library/`: the library-reduction script, the approved cells and each
  removed cell with the rule that removed it;
* `audit/`: the cell audit of every netlist from synthesis through the
  ECO, with a summary;
* `saurashtra_sc_scan_chains.txt`: each chain's ports, clock, length and
  inversion;
* `MANIFEST.txt`: the commit, the verdict line of the same run and the
  SHA-256 of each file.

## What is closed and what is open

The RTL was frozen as of commit `084aaf6`. One change followed, for a
reason from the second pass's exception audit: the register block copies
the held request into command registers, so the crossing from `reg_clk`
ends at 45 flops (specification, Timing exceptions). Release 1.3 changed
the RTL for power and area with the function unchanged (specification,
RTL freeze). The outline stayed the same.

Closed:

* Specification (`doc/plan.rst`), interface note (`doc/interface.rst`),
  review table (`doc/design_review.rst`) and integration notes.
* RTL of every unit at full size, with the reference model and a
  self-checking bench that passes in both simulators.
* Library reduction, netlist audit, constraints for both modes with an
  exceptions table, synthesis, floorplan, power grid, pins, scan with the
  chains reordered by clock leaf, placement, clock trees under a transition
  limit, routing, the ECO stage, the hand-off package with its checks and
  manifest, and the whole sign-off from a clean checkout.
* `signoff/pending` is empty.

Closed in release 1.1: the header bus is registered at its edges. The
entry and exit flops and the port buffers stand in bands along the west and
east core edges, fixed by the floorplan scripts; the floorplan check holds
every bit to its band on the final layout and fails a layout with one flop
moved away. The entry register is clocked from the tree's first level,
ahead of the mean, so that `hdr_in` hold needs a third of the buffers it
took in release 1.0.

Closed in release 1.2: every mutant survivor that legal stimulus can
reach, over five draws, is caught by a named bench check, and the others
are proved or argued (`runs/2026-12-24-mutant-survivors.rst`, review
table in `doc/design_review.rst`). The cell account of the release
(`runs/2026-12-24-cell-account.rst`, `make cell-account`) gives cells and
area by unit and class, the 10,080 inverters behind QN-only flops with
about 3,080 cells that storing the complement could save, and the hold
buffers by path class with their slack at FF without each buffer.

Closed in release 1.3 (`runs/2026-12-25-recovery.rst`):

* Power account of release 1.2 (`runs/2026-12-25-power-account.rst`,
  `make register-load power-account`): power by class, unit, register
  group and SRAM, against the cycles in which each group changes on the
  same workload. The SRAM view charges every clock edge, used or not.
* Layout growth account (`runs/2026-12-25-layout-growth.rst`): the cells
  that layout adds by step and reason, and each hold repair's estimate
  against sign-off's hold at FF by path class.
* Clock gates on the queue slots, update copies, suppression flags, event
  buffers, profile fields and SRAM ports (236 gates in all, 66 before).
  `make gate-report` gives each gate's registers, distance, arrivals and
  enable slack.
* 2,136 flops store the complement (names ending in `_n`), proved equal to
  the plain registers by `make polarity-proofs`.
* Hold margins from the measured gaps (12, 5 and 5 ps), the entry trunk
  driven by a buffer of its own, and `hdr_in` kept out of the repairs on
  estimated wires: 1,893 hold buffers, none on `hdr_in`.
* `make combine-check`: the combining stage against a reference queue,
  which catches the one new survivor of the mutants draw.

Open: nothing in `signoff/pending`.

Known weaknesses, none of which fails a check:

* The standard-cell area is 11,972.6 um2, above the 11,700 um2 that the
  recovery aimed at. Four attempts from different causes reached 12,296,
  12,192, 11,970 and 11,976 um2 (recovery record). The 14,519 scan flops
  take 5,293 um2, 44% of the cell area, and layout adds the clock tree,
  the hold and port buffers and the repairs' sizing to some 5,750 um2 of
  synthesized logic and clock gates.
* The requirements ask for 52% starting utilization. The outline was sized
  for it on the release 1.0 netlist (51.6%) and is held, as the recovery
  asked, so the smaller netlist of release 1.3 fills 50.7% of it. The
  floorplan check judges the held outline on the netlist it was sized for
  and prints the current figure.
* The slot clock gates are checked by simulation, not proved: the locked
  system bench and `make combine-check`. A hand mutation that takes the
  next slot's valid bit for the slot's own passes the combining stage's
  check, which makes no joins; it was not run against the system bench.
* The pipe and scan inputs keep their hold buffers (318 in all):
  their minimum input delay is 0 from the mean arrival in the
  specification, and neither the capture clock nor the placement nor the
  stitch order is behind them (layout growth record).
* Four branches stay uncovered (98.1% of branches, 98.6% in release 1.2).
  Two are the 63-packet overflow arm of the bank queues (`sc_combine.sv`),
  which 8-deep queues cannot reach, since an entry waits about 9 cycles at
  most. The third is the saturation of a 32-bit register counter
  (`sc_regs.sv`), which no bench run reaches. The fourth, new in release
  1.3, is the hold arm of a suppression flag (`sc_decide.sv`), which the
  slice's clock gate makes unreachable, since it opens only on reset or a
  write.
* Mutants that survive: the default draw on the release 1.3 RTL leaves five
  survivors. Four are of kinds argued before (two latest-entry flag faults
  that only an overflow can use, the register bridge's start term, the
  queue overflow arm). The fifth, a constant of the new slot enable, drops
  the fourth of four fresh arrivals in one cycle, which the system bench
  does not drive; `make combine-check-bad` shows the combining stage's
  check failing on it. Over five draws on the release 1.1 RTL, every
  survivor that legal stimulus can reach is caught by a bench check, three
  are proved unobservable by `make mutant-proofs` and twelve are argued
  (`runs/2026-12-24-mutant-survivors.rst`, `doc/design_review.rst`). The
  arguments are not proofs.
* The RTL check of the final netlist is not a full proof: 453 of 45,531 compare points (the first of them SRAM write-data pins) rest on random runs of 20,000 cycles.
  The project's equivalence run pairs registers freely and holds `scan_en`
  at 0.
* The sign-off command does not judge the SDC's clock transition limit at
  SS; it reads propagated clock pins against the Liberty limit. The
  project's clock report is the check, with 1.7 ps to spare at SS.
* The SRAM timing views are typical only, and their power is what Liberty
  and the specification state, so paths through the macros, power and drop
  are estimates. The SRAM saving rests on the view's charge for each clock
  edge.
* DRC runs on 58 of the die's 288 windows, as the command draws them, and
  does not judge 14 rules that stock blocks also break (44,852 markers).

## Building and testing

The test command is

    make ci

which runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the bench in the four-state simulator, the
four-state reset check, the bank queue check and its bad input, the
library and audit self-tests, the flow through
global placement with its constraint, macro, supply, floorplan and scan
checks, the equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed layout. `make signoff` rebuilds everything from a
clean checkout to GDS, audits every netlist from synthesis through the ECO
(cells and SLVT share), writes the hand-off package and runs the whole
sign-off, then the package checks and the project's own checks: floorplan
(with every header bus flop and port buffer held to its band),
utilization and outline, scan shift through every chain of the final
netlist, the four-state reset check on the RTL and the final netlist, and
skew, insertion delay and the slew at every clock pin of the final database
at SS, TT and FF in both modes, each also on its bad input, and reports the
header bus's port and crossing slacks (`make bus-figures`), runs the
mutant and polarity proofs (`make mutant-proofs polarity-proofs`), the
bank queue check and its bad input (`make combine-check
combine-check-bad`), the cell account (`make cell-account`), the register
loads and power account (`make register-load power-account`) and the
clock gate report (`make gate-report`). It writes the
package's manifest last and exits non-zero if any of them fails. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`. The block is flat, so no timing across levels is
needed.

Needed on the machine: the sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. `build/` holds every generated file and is
not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros, and of the LVT clock gate for the project's netlist simulations |
| `tb/` | reference model and testbench |
| `tests/` | own check benches and their good and bad inputs |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout configuration and hook scripts |
| `scripts/` | library reduction, audit and layout checks |
| `tools/` | tool-specific scripts, make include and versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |

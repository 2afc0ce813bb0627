# Saurashtra-SC

Saurashtra-SC is the broadcast and unknown-unicast storm control array of a
2.4 Tb/s campus switch. It meters 1,024 meters (256 logical ports with four
storm classes each), each with a byte bucket and a packet bucket, and answers
four descriptors per cycle from the four ingress pipes with a forward or
suppress bit four cycles later. It also carries the 576-bit header-metadata
bus from the parsers to the packet buffer in exactly two cycles. The block,
`saurashtra_sc`, is built flat on ASAP7 with a reduced, yield-approved cell
list at 1.0 GHz, with eight 128x64 meter-bank SRAMs and one 64x64 event SRAM.

![Placed layout: bank row across the middle, event SRAM in the centre column](doc/layout.png)

**The design is not signed off.** The first whole sign-off run gave
SIGNOFF FAIL: 22 checks passed and 7 failed, each listed with its figure in
`signoff/pending`.

## Targets and results

Layout and sign-off figures come from the first full pass (layout scripts
as in commit `9e82b1f`, recorded in `runs/2026-12-24-first-full-pass.rst`),
bench figures from the same run, and the size from
`runs/first-synthesis.rst`. Timing rests on the typical-only SRAM views and
is an estimate for paths through the macros.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +24.7 ps (TT +214.7, FF +283.3) | met |
| Hold, func | 8 ps uncertainty, SS and FF | +8.1 ps at FF, +37.8 ps at SS | met |
| Shift mode | 100 MHz, 40% port budgets | setup +5.55 ns, hold +8.1 ps | met |
| Throughput | 4 descriptors per cycle | 4.0, no update dropped | met |
| Decision latency | at most 4 cycles pin to pin | 4 | met |
| Refill interval | every meter every 1,024 cycles | 1,024 | met |
| Size | about 53,000 cells, `PROFILES` 8 to 24 | 71,733 synthesized at `PROFILES` = 8, 87,122 placed | planned size corrected |
| Starting utilization | 52% | 51.5% (56.6% final) | met |
| Outline | 2:1, long side east-west | 237.6 x 118.8 um die (28,226.9 um2) | met |
| SLVT share | at most 35% of instances | 4.7% final | met |
| Cell list | approved cells only | audit passes at every stage | met |
| Clock skew, port skew | signoff's bars | 61.9 ps, port skew 40.3 ps | met |
| Clock-pin slew | 60 ps at TT | 112.8 ps, 201 pins | open |
| Routing, DRC | no marker | 323 router markers and 5 DRC markers at bank 4's pin edge, 132 grid markers | open |
| Static IR drop | 3% per rail | not measured at sign-off (flow estimate 2.16% VDD, 2.80% VSS) | open |
| Gate simulation, power | bench passes on every netlist | synthesized netlist passes; final netlist failed on scan_out | open, fix landed |
| Coverage, mutants | 90% lines and branches; signoff's bars | 100% lines, 98.6% branches; 28/30 and 18/20 | met |
| Scan | at most 16 chains | 16: 15 of 959 or 960 flops on `clk`, one of 81 on `reg_clk`; shift simulation passes | met |

## What is closed and what is open

The RTL is frozen as of commit `084aaf6`, with a die of 237.6 x 118.8 um
(28,226.9 um2) from 52% starting utilization. A later RTL change needs a
reason from a report, a review or a failing test.

Closed:

* Specification (`doc/plan.rst`), interface note (`doc/interface.rst`),
  review table (`doc/design_review.rst`) and integration notes.
* RTL of every unit at full size, with the reference model and a
  self-checking bench of twelve runs that passes in both simulators.
* Library reduction, netlist audit, constraints for both modes, synthesis,
  floorplan, power grid, pins, scan, placement, clock trees, routing, the
  ECO stage and the handoff views. The placed netlist is proved equal to
  the RTL, and sign-off's equivalence and RTL checks pass on the final one.

Open (rows in `signoff/pending`):

* Router and DRC markers at bank 4's pin edge, whose east-half offset is
  not snapped to the track grid. A snapped offset routed clean in a trial
  and is not yet in the scripts.
* 132 DRC markers (M6 width, V7 enclosure) on the power grid's strap
  columns, not yet diagnosed.
* Clock-pin slew at TT on leaves that also drive SRAM clock pins.
* Gate simulation, power and drop on the final netlist: the scan outputs
  are now gated with `scan_en`, which a whole run has still to confirm.
* `make signoff` has been run on built stages, not yet from a clean
  checkout.
* The locked planned size (106,000 cells) is twice the requirements'; the
  row `locked_planned_cells` says so.

## Building and testing

The test command is

    make ci

which runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the bench in the four-state simulator, the
four-state reset check, the library and audit self-tests, the flow through
global placement with its constraint, macro, supply, floorplan and scan
checks, the equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed layout. `make signoff` rebuilds everything from a
clean checkout and runs the whole sign-off and the project's own checks.

Needed on the machine: the sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. `build/` holds every generated file and is
not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and testbench |
| `tests/` | own check benches and their good and bad inputs |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout configuration and hook scripts |
| `scripts/` | library reduction, audit and layout checks |
| `tools/` | tool-specific scripts, make include and versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and run records |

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

**The design is not signed off.** The layout has been taken through
placement; clock tree, routing and the whole sign-off run are open.

## Targets and results

Figures come from commit `31e2975` and the runs named in the last column
(`runs/runs.csv` lists every run). Timing figures rest on the typical-only
SRAM views and are estimates until the routed run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz, SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | placed, ideal clocks: WNS +33 ps, TNS 0 | `bank-row-paired` (placement) |
| Hold (SS and FF) | 8 ps uncertainty | open: -10 ps on shift inputs before the clock tree | `bank-row-paired` |
| Throughput | 4 descriptors per cycle | 4.000, no update dropped | bench `workload` |
| Decision latency | at most 4 cycles pin to pin | 4 | bench `workload` |
| Refill interval | every meter every 1,024 cycles | 1,024 | bench `refill` |
| Size | about 53,000 cells, `PROFILES` 8 to 24 | 71,733 cells at `PROFILES` = 8 (planned size corrected) | `runs/first-synthesis.rst` |
| Starting utilization | 52% | 51.5% | floorplan check |
| Outline | 2:1, long side east-west | 237.6 x 118.8 um die, 233.28 x 114.48 um core | floorplan check |
| SLVT share | at most 35% of instances | 0% at synthesis | synthesis audit |
| Cell list | no cell outside the approved list | audit passes at synthesis and placement | `make ci` |
| Static IR drop | 3% per rail | not measured yet | |
| Port budgets, skew | 400/450/500/1,600 ps | constraints pass the early sign-off run; not timed on a tree | `make early` |
| Scan | at most 16 chains, 100 MHz shift | 16 chains: 15 of 959 or 960 flops on `clk`, 1 of 81 on `reg_clk` | floorplan check |

## What is closed and what is open

Closed:

* Specification (`doc/plan.rst`), interface note (`doc/interface.rst`) and
  review table (`doc/design_review.rst`), with a bench run for every
  finding.
* RTL of every unit at full size, with the reference model and a
  self-checking bench of twelve runs that passes in both simulators.
* Library reduction, netlist audit, constraints for both modes, synthesis,
  floorplan, power grid, pins, scan and placement. The placed netlist is
  proved equal to the RTL.

Open (each has a row in `signoff/pending` once a whole run has been made):

* Clock trees, routing, GDS, the ECO stage and the whole sign-off run.
* Static IR drop, power, DRC and LVS, which need the routed layout.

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

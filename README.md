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

**The design is signed off.** `make signoff` from a clean checkout of
commit `a88680b` ended in SIGNOFF PASS: 28 checks passed and six had
nothing to judge (frozen, antenna, rebuilt, levels, faults, and record,
whose figures that run wrote to `runs/signoff.csv`). The project's own
checks in the same target passed and failed on their bad inputs as
intended. The run is recorded in `runs/2026-12-24-second-pass.rst`.

## Targets and results

Figures come from that run (`release` in `runs/runs.csv`) unless a row
says otherwise. Timing rests on the typical-only SRAM views and is an
estimate for paths through the macros.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +46.8 ps (TT +207.7, FF +267.1) | met |
| Hold, func | 8 ps uncertainty, SS and FF | +17.1 ps at FF, +42.2 ps at SS | met |
| Shift mode | 100 MHz, 40% port budgets | setup +5.53 ns, hold +17.1 ps | met |
| Throughput | 4 descriptors per cycle | 4.0, no update dropped | met |
| Decision latency | at most 4 cycles pin to pin | 4 | met |
| Refill interval | every meter every 1,024 cycles | 1,024 | met |
| Size | about 53,000 cells, `PROFILES` 8 to 24 | 71,733 synthesized at `PROFILES` = 8, 86,806 placed (`runs/first-synthesis.rst` for the choice) | planned size corrected |
| Starting utilization | 52% | 51.5% (56.5% final) | met |
| Outline | 2:1, long side east-west | 237.6 x 118.8 um die (28,226.9 um2) | met |
| SLVT share | at most 35% of instances | 5.0% final | met |
| Cell list | approved cells only | audit passes at every stage | met |
| Clock skew, port skew | signoff's bars | 20.7 ps, port skew 8.4 ps at SS | met |
| Clock-pin slew | 60 ps at TT | 36.3 ps | met |
| Routing, DRC | no marker | 0 router violations, 0 DRC markers in the judged rules | met |
| Static IR drop | 3% per rail | 1.51% VDD, 1.68% VSS | met |
| Power | reported | 99.4 mW on the workload at SS, 75.7 mW of it in the SRAMs | reported |
| Gate simulation | bench passes on every netlist | synthesized and final netlists pass | met |
| Coverage, mutants | 90% lines and branches; signoff's bars | 100% lines, 98.6% branches; 28/30 and 17/20 | met |
| Scan | at most 16 chains | 16: 15 of 959 or 960 flops on `clk`, one of 81 on `reg_clk`; shift simulation passes on the final netlist | met |

## What is closed and what is open

The RTL is frozen as of commit `084aaf6`, with a die of 237.6 x 118.8 um
(28,226.9 um2) from 52% starting utilization. A later RTL change needs a
reason from a report, a review or a failing test.

Closed:

* Specification (`doc/plan.rst`), interface note (`doc/interface.rst`),
  review table (`doc/design_review.rst`) and integration notes.
* RTL of every unit at full size, with the reference model and a
  self-checking bench that passes in both simulators.
* Library reduction, netlist audit, constraints for both modes, synthesis,
  floorplan, power grid, pins, scan, placement, clock trees, routing, the
  ECO stage and the handoff views, and the whole sign-off from a clean
  checkout.

Open:

* The locked planned size (106,000 cells) is twice the requirements';
  the project row `locked_planned_cells` in `signoff/pending` says so.

Known weaknesses, none of which fails a check:

* Three branches stay uncovered. Two are the 63-packet overflow arm of
  the bank queues (`sc_combine.sv`), which 8-deep queues cannot reach,
  since an entry waits about 9 cycles at most. The third is the saturation
  of a 32-bit register counter (`sc_regs.sv`), which no bench run reaches.
* Five mutants survive the recorded run, and each changes behaviour only
  in a state that legal stimulus cannot reach:
  * the queue's overflow arm (above);
  * two faults in the queues' latest-entry flags, which a slot loses only
    when a join is refused for overflow;
  * the register block's reload of the suppression flags when a meter
    write completes, which puts back the value it already holds, since the
    core decodes nothing while the command is in flight;
  * the register bridge's `state == IDLE` stuck at 1, which a host that
    obeys the interface cannot observe.

  Applied by hand to a copy of the RTL, the first three fault cases each
  passed all twelve bench runs. A probe run of every bench run saw no
  refused join and no completed meter write (549 of them) whose result
  differed from the registers. A stress bench that aimed four pipes at one
  meter of a full queue for 6,000 cycles reached 36 packets in a slot,
  against the 64 that overflow needs. Neither the hand mutations, the probe
  nor the stress bench is kept in the repository. Another draw of mutants had bank 3's
  SECDED correction with syndrome bit 1 stuck at 1 survive. Its comparison
  can then match only an even-weight syndrome, that is a double error,
  whose data the bank replaces with the reset word.
* The RTL check of the final netlist is not a full proof: 518 of 45,375
  compare points, all SRAM write-data pins, rest on 20,000 random cycles.
  The project's equivalence run pairs registers freely and holds
  `scan_en` at 0.
* The SRAM timing views are typical only, and their power is what Liberty
  and the specification state, so paths through the macros, power and drop
  are estimates.
* DRC runs on 58 of the die's 288 windows, as the command draws them.

## Building and testing

The test command is

    make ci

which runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the bench in the four-state simulator, the
four-state reset check, the library and audit self-tests, the flow through
global placement with its constraint, macro, supply, floorplan and scan
checks, the equivalence of the placed netlist with the RTL, and the early
sign-off run on the placed layout. `make signoff` rebuilds everything from a
clean checkout to GDS and runs the whole sign-off, then the project's own
checks: the cell audit and SLVT share at every stage, floorplan,
utilization and outline, scan shift through every chain of the final
netlist, the four-state reset check on the RTL and the final netlist, and
skew and insertion delay of the final database, each also on its bad input.
It exits non-zero if any of them fails. `make signoff SIGNOFF_ARGS=--record`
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

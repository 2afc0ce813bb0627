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

**Release 1.2 is commit `5a1d0df`.** `make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=8` from a clean checkout of that commit ended in SIGNOFF PASS:
28 checks passed and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, and record, whose figures that run wrote to
`runs/signoff.csv`). The same target built the hand-off package, and the
package checks and every project check passed and failed on their bad
inputs as intended. The run took 78 minutes and is recorded in
`runs/2026-12-24-release-1.2.rst` (`release-1.2` in `runs/runs.csv`).
Release 1.2 keeps the RTL, constraints and flow of release 1.1 and
strengthens the bench, so that it catches every mutant survivor that legal
stimulus can reach. Its layout is release 1.1's: the netlists, DEF and
SPEF of the two runs are byte for byte the same, the GDS differs only in
its header dates, and every sign-off figure but the bench's run time is
equal. Release 1.1 was commit `ffc7276`, which registered the header bus at
its edges (`runs/2026-12-24-release-1.1.rst`), and release 1.0 was commit
`cf0ebb2` (`runs/2026-12-24-release-1.0.rst`), all three with the same RTL.
The layout picture above was drawn from the release 1.1 run and matches
the one drawn from the release 1.2 run pixel for pixel. Chip integration
starts from `doc/integration.rst`.

## Targets and results

Every figure comes from the release 1.2 run. Timing rests on the
typical-only SRAM views and is an estimate for paths through the macros.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +36.6 ps (TT +277.7, FF +360.4) | met |
| Hold, func | 8 ps uncertainty, SS and FF | +14.2 ps at FF, +47.2 ps at SS | met |
| Shift mode | 100 MHz, 40% port budgets | setup +5.34 ns, hold +14.2 ps | met |
| Throughput | 4 descriptors per cycle | 4.0, no update dropped | met |
| Decision latency | at most 4 cycles pin to pin | 4 | met |
| Refill interval | every meter every 1,024 cycles | 1,024 | met |
| Header bus | exactly two cycles, registered at entry and exit, 500 ps to each neighbour | 0 of 1,152 flops and 0 of 1,152 port buffers outside their 5.6 um bands; pin to flop 3.73 um median, 5.09 um largest (bound 8.32 um); port slacks at SS +258.5 ps worst, +265.8 median (`hdr_in`) and +249.5 ps worst, +303.1 median (`hdr_out`); crossing +323.3 ps worst at SS, hold +82.1 ps at FF | met |
| Size | about 53,000 cells, `PROFILES` 8 to 24; the size check allows 79,500 | 72,130 synthesized at `PROFILES` = 8, 84,596 placed | within the check, above the plan |
| Outline | 2:1, long side east-west; die at most 28,227 um2 | 237.6 x 118.8 um (28,226.9 um2) | met |
| Starting utilization | 52% | 51.6% (55.8% final) | met |
| SLVT share | at most 35% of instances | 2.7% final | met |
| Cell list | approved cells only | audit passes on all seven netlists, synthesis to ECO | met |
| Clock skew, port skew | sign-off's bars | 115.1 ps with the entry register clocked ahead on purpose (37.8 ps over the other flops at SS), port skew 12.9 ps at SS | met |
| Clock-pin slew | 60 ps at TT (sign-off); 60 ps at SS on every clock network pin (SDC, project clock report) | 37.0 ps at TT; 56.6 ps at SS, 51.2 at TT, 49.9 at FF of 16,327 pins | met |
| Routing, DRC | no marker | 0 router violations, 0 DRC markers in the judged rules, LVS pass | met |
| Static IR drop | 3% per rail | 1.53% VDD, 1.57% VSS | met |
| Power | reported | 99.5 mW on the workload at SS, 75.7 mW of it in the SRAMs | reported |
| Hold repair | at its cause | 2,146 hold buffers: 1,791 after the tree, 348 after global routing, 7 in the ECO (release 1.1's record left out the 348); 480 on `hdr_in`, each of which the cell account estimates at +22.6 ps or more at FF without it | done |
| Timing exceptions | each with a reason | 328 endpoints under exceptions | met |
| Gate simulation | bench passes on every netlist | synthesized and final netlists pass | met |
| Coverage, mutants | 90% lines and branches; sign-off's bars | 100% lines, 98.6% branches; 27/30 and 18/20 in the default draw, none of whose five survivors legal stimulus can reach; every reachable survivor of five draws caught | met |
| Scan | at most 16 chains | 16: 15 of 962 or 963 flops on `clk`, one of 81 on `reg_clk`; shift simulation passes on the final netlist | met |
| Hand-off views | checked against the block | abstract, SS/TT/FF views within 0.52 ps (2 ps allowed), both SDCs stand alone | met |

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
ends at 45 flops (specification, Timing exceptions). The outline stayed
the same.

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

Open: nothing in `signoff/pending`.

Known weaknesses, none of which fails a check:

* 480 of the 576 `hdr_in` bits still carry one hold buffer. The tree
  step inserted them on its estimate, which put these bits a few
  picoseconds short of the flow's 20 ps hold repair margin, since the
  entry stage can be clocked only as early as the 108 um wire from the
  tree's first level to the west band allows. On the final layout the
  cell account estimates at least +22.6 ps at FF for each of them without
  its buffer, so they may be more than the bits need.
* The ECO mends clock nets that the extraction reads over 57 ps at SS by
  upsizing or splitting them; a split adds a buffer's delay to its
  branches, so the skew of the flops other than the entry register is
  37.8 ps at SS in the project's clock report, against 32.8 ps over all
  flops in release 1.0.

* Three branches stay uncovered. Two are the 63-packet overflow arm of
  the bank queues (`sc_combine.sv`), which 8-deep queues cannot reach,
  since an entry waits about 9 cycles at most. The third is the saturation
  of a 32-bit register counter (`sc_regs.sv`), which no bench run reaches.
* Mutants that survive: over five draws of sign-off's mutants check (the
  default and seeds 1 to 4) on this RTL, 20 survived the release 1.1
  bench. The five that legal stimulus can reach are now caught by checks
  in the `ecc`, `registers` and `storm` runs; a second run of the five
  draws shows each caught. Of the other fifteen, three are proved
  unobservable by `make mutant-proofs` (a SECDED match that acts only on
  double-error words, whose data the bank drops, and two register clock
  gates held on). Twelve are argued, since they need a state that legal
  stimulus cannot reach:
  * queue entry overflow and the latest-entry flags that only an overflow
    clears (five mutants): a slot holds at most 36 of the 64 packets that
    overflow needs, as a stress bench in the second pass showed;
  * the register bridge's start term (two): the host holds its request and
    data until acknowledged;
  * the event SRAM's read clock inverted: two event reads are at least 16
    core cycles apart, so the early read is never overtaken;
  * the queue take's valid term stuck at 1: the bank takes only from a
    valid head;
  * pipe 3's update count bit 0 stuck at 1: that count is the constant 1;
  * two valid bits without their reset: the specified reset of at least
    32 cycles flushes them.

  A survivor of an earlier draw, the reload of the suppression flags at a
  meter write's completion, is argued there too: a write's result is the
  word that the register block sent, so the reload changes nothing.
  `runs/2026-12-24-mutant-survivors.rst` lists each with its place,
  change and argument, and `doc/design_review.rst` the check or proof that
  answers it. The arguments are not proofs: proofs of the bank and the
  combining stage alone did not finish in ten minutes.
* The RTL check of the final netlist is not a full proof: the next states
  of 356 of 14,529 registers and 54 of 1,312 SRAM inputs rest on 64 random
  runs of 20,000 cycles.
  The project's equivalence run pairs registers freely and holds `scan_en`
  at 0.
* The sign-off command does not judge the SDC's clock transition limit at
  SS; it reads propagated clock pins against the Liberty limit. The
  project's clock report is the check, with 3.4 ps to spare at SS.
* The SRAM timing views are typical only, and their power is what Liberty
  and the specification state, so paths through the macros, power and drop
  are estimates.
* DRC runs on 58 of the die's 288 windows, as the command draws them, and
  does not judge 14 rules that stock blocks also break (39,771 markers).

## Building and testing

The test command is

    make ci

which runs the function checks of the sign-off command (lock, design,
bench, coverage, mutants), the bench in the four-state simulator, the
four-state reset check, the library and audit self-tests, the flow through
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
mutant proofs (`make mutant-proofs`) and the cell account
(`make cell-account`). It writes the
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

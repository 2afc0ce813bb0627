# Saurashtra-SC

Saurashtra-SC is the broadcast and unknown-unicast storm control array of a
2.4 Tb/s campus switch. It meters 1,024 meters (256 logical ports with four
storm classes each), each with a byte bucket and a packet bucket, and answers
four descriptors per cycle from the four ingress pipes with a forward or
suppress bit four cycles later. It also carries the 576-bit header-metadata
bus from the parsers to the packet buffer in exactly two cycles. The block,
`saurashtra_sc`, is built flat on ASAP7 with a reduced, yield-approved cell
list, with eight 128x64 meter-bank SRAMs and one 64x64 event SRAM, in two
grades from one RTL: the product with the core clock at 1.0 GHz and a speed
grade at 1.2 GHz, both with the register port at 250 MHz, on one outline
with the same pins and macro places.

![Final layout of the release 2.0 product at 1.0 GHz, bank row across the middle, event SRAM in the centre column, clock tree wires drawn](doc/layout.png)

![Final layout of the release 2.0 speed grade at 1.2 GHz on the same outline](doc/layout_1200.png)

**Release 2.0 is commit `8054a1b`.** It merges MONITOR into the RTL,
lays the 1.0 GHz product out anew from that RTL and adds the 1.2 GHz speed
grade on the product's outline, pins and macro places, with the locked
bench and model of release 1.6 and the speed grade's locked limits. One
clean checkout of that commit ran `make release SIGNOFF_ARGS=--record
RELEASE_CORES=7`, which built both grades side by side and signed both
off: SIGNOFF PASS for the product (`signoff/saurashtra_sc.toml`, 29 checks passed) and SIGNOFF PASS for the speed grade (`signoff/saurashtra_sc_1200.toml`, 29 checks passed), both with empty pending lists. The run took 77 minutes and is recorded in
`runs/2026-12-26-release-2.0.rst` (`release-2.0` in `runs/runs.csv`); the
development is in `runs/2026-12-26-speed-grade.rst`. A fresh clone of
`c4555ef`, which differs from the release commit only in the ECO's clock
slew repair, the cell account's thread count and documents, passed
`.ci/run` with an empty `HOME` in 32 minutes (`ci: 12 passed`). The
commits after the release commit add a check bench of the SECDED encoder
and decoder for the one new mutant survivor (`make secded-check
secded-check-bad`, in CI and `make rtl-checks`, run on its own and not in
the release run), the layout pictures drawn from the release run, run
records and documents.

A second clean build of the release commit, `release-2.0-rebuild` (same
command, 63 minutes, exit 0), ended in SIGNOFF PASS for both grades with
28 checks passed (`lock` had no locked copies beside its folder) and
wrote a `runs/signoff.csv` equal to the release run's, so every recorded
sign-off figure of both grades was reproduced. It supplies the figures
that the release record had not kept: each rail's static drop, the
timing-view differences, the scan chain lengths, the RTL check's random
points and the clock latency of the reset synchronizers (release 2.0
record, Rebuild).

### Releases

Each release was signed off by one run from a clean checkout of its commit.
The sign-off command's `lock` check compares the project's bench, model and
limits with the lock of the day, and each release was signed against its
own commit's files, whose hashes follow (SHA-256, first 12 digits; full
hashes in the release 2.0 record). Today's lock holds release 1.6's bench
and model with the monitor bench patch applied and the speed grade's
limits, so a checkout of an earlier commit passes `lock` only against a
lock that holds that commit's own files.

| Release | Commit | Rebuild and sign-off from a checkout of the commit | Configuration | Bench, model, limits |
|---|---|---|---|---|
| 1.0 | `cf0ebb2` | `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8` | `signoff/saurashtra_sc.toml` | `f75154a1495c`, `73cc2d5fdc06`, `106aca43ecf3` |
| 1.1 | `ffc7276` | `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8` | `signoff/saurashtra_sc.toml` | `f75154a1495c`, `73cc2d5fdc06`, `106aca43ecf3` |
| 1.2 | `5a1d0df` | `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8` | `signoff/saurashtra_sc.toml` | `bc3a85a65efd`, `73cc2d5fdc06`, `106aca43ecf3` |
| 1.3 | `4a12cfd` | `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8` | `signoff/saurashtra_sc.toml` | `bc3a85a65efd`, `73cc2d5fdc06`, `106aca43ecf3` |
| 1.4 | `46a0bff` | `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8` | `signoff/saurashtra_sc.toml` | `bc3a85a65efd`, `73cc2d5fdc06`, `106aca43ecf3` |
| 1.5 | `70f9e69` | `make signoff-monitor SIGNOFF_ARGS=--record SIGNOFF_CORES=8` | `signoff/saurashtra_sc_monitor.toml` (bench and model patched by that commit's `eco/monitor_bench.patch`) | `d2527367e413`, `6919f6211a94`, `106aca43ecf3` |
| 1.6 | `732cc52` | `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`, then `make signoff-monitor` with the same arguments in the same checkout | `signoff/saurashtra_sc.toml`; `signoff/saurashtra_sc_monitor.toml` | `118f0c48e4ad`, `73cc2d5fdc06`, `106aca43ecf3`; patched `65ffc98a11c3`, `6919f6211a94` |

### Earlier releases

The paragraphs below describe each release as it was signed off. The metal
change of releases 1.5 and 1.6 (`eco/`, `make signoff-monitor`) left the
repository with release 2.0, and their commits still hold it.

**Release 1.6 was commit `732cc52`.** It changes the testbench and the
model only, so that they judge the block at any core period from 0.8 to
1.25 ns with `reg_clk` at 4.0 ns, from any start phase between the clocks
and with `reg_clk` drifting: the register port is checked by transaction
against the window that the specification now states (`doc/plan.rst`,
Register access, Port timing) beside the cycle-exact comparison, each timed
access is placed from the clock edges of its own launch and the distances
hit are counted, and each reset lasts the longer of its two minimum
lengths. At 1.0 ns the bench drives exactly release 1.5's stimulus. The
RTL, the flow, the layouts and both sign-off configurations are release
1.5's. One clean checkout of that commit ran `make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=8` and then `make signoff-monitor`
with the same arguments: the base was rebuilt and found equal to release
1.4's hash list, and both ended in SIGNOFF PASS (28 passed for
`signoff/saurashtra_sc.toml`, 29 passed for the change's
configuration) with empty pending lists. Every project and package check
of both targets passed and failed on its bad input, the bench at ten
clock points for each bench among them. The runs took 60 and
57 minutes and are recorded in
`runs/2026-12-25-release-1.6.rst` (`release-1.6` in `runs/runs.csv`); the
development is in `runs/2026-12-25-bench-clock-ratios.rst`. A fresh
clone of `7925456` (the release commit and a run record) passed `.ci/run`
with an empty `HOME` in 27 minutes (`ci: 10 passed`). The later commits
change only documents and run records.

**Release 1.5 was commit `70f9e69`.** It adds MONITOR, CONTROL[5:2], one
bit for each pipe: while a pipe's bit is set, every valid descriptor of that
pipe is forwarded, and everything else behaves as with the bit at 0, so
software can watch what storm control would suppress before it enforces
(`doc/plan.rst`, Monitor mode). The change is made in metal only on release
1.4's base layers, with 36 of its spare cells. `make signoff-monitor
SIGNOFF_ARGS=--record SIGNOFF_CORES=8` from a clean checkout of that commit
rebuilt release 1.4 through its ECO, found its DEF, netlist, parasitics and
GDS (dates zeroed) equal to release 1.4's by `eco/release_1.4.sha256`, made
the change, and ended in SIGNOFF PASS for the change's configuration
`signoff/saurashtra_sc_monitor.toml`: 29 checks passed, `frozen`,
`equiv` and `rtl` among them, and five had nothing to judge. The change's
package and its checks and every project check passed and failed on their
bad inputs. The run took 64 minutes and is recorded in
`runs/2026-12-25-release-1.5.rst` (`release-1.5` in `runs/runs.csv`); its
development is in `runs/2026-12-25-monitor-change.rst`. The RTL, bench,
flow scripts and base configuration are release 1.4's, so `make signoff`
still rebuilds and signs off release 1.4, whose sign-off stands for the
base. The masks to order are the 13 GDS layers M1 to M7 and V1 to V6
(`doc/integration.rst`). The commits after it up to release 1.6 added
faulty copies of the patched RTL to CI (`make monitor-bench-bad`) and
changed documents, run records, `runs/signoff.csv` and the layout picture,
which was drawn from the release 1.5 run.

**Release 1.4 was commit `46a0bff`.** `make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=8` from a clean checkout of that commit ended in SIGNOFF PASS:
28 checks passed and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, and record, whose figures that run wrote to
`runs/signoff.csv`). The same target built the hand-off package, and the
package checks and every project check passed and failed on their bad
inputs as intended. The run took 80 minutes and is recorded in
`runs/2026-12-25-release-1.4.rst` (`release-1.4` in `runs/runs.csv`).
Release 1.4 keeps the RTL of release 1.3. It sizes the outline for 52%
starting utilization on its own netlist (235.44 x 117.72 um, 27,716.0 um2,
against 237.6 x 118.8 um before), adds 1,140 spare cells for metal-only
changes, and holds every clock pin at least 5 ps under the 60 ps limit at
SS (`runs/2026-12-25-outline-spares.rst`). The abstract, the outline and
the pin positions changed (`doc/integration.rst`). The later commits
change only the CI check of the spare flops' clock pins (`72dd17d`, which
passed `.ci/run` from a clean clone), documents, run records,
`runs/signoff.csv` and the layout picture, which was drawn from the
release 1.4 run (`doc/layout.png`).
Release 1.3 was commit `4a12cfd` (`runs/2026-12-25-release-1.3.rst`),
which recovered power and area, release 1.2 was commit `5a1d0df`
(`runs/2026-12-24-release-1.2.rst`), which strengthened the bench,
release 1.1 was commit `ffc7276`, which registered the header bus at its
edges (`runs/2026-12-24-release-1.1.rst`), and release 1.0 was commit
`cf0ebb2` (`runs/2026-12-24-release-1.0.rst`). Chip integration starts
from `doc/integration.rst`.

## Targets and results

Every figure in this table comes from the release 2.0 run (`release-2.0`,
commit `8054a1b`), product and speed grade side by side; the release
record has the full before-and-after table against release 1.6. Timing
rests on the typical-only SRAM views and is an estimate for paths through
the macros.

| Target | Specification | Product, 1.0 GHz | Speed grade, 1.2 GHz | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, pending list empty | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | met |
| Setup, func | 30 ps uncertainty, 5% OCV | SS +52.1 ps (TT +282.4, FF +367.8) | SS +33.9 ps (TT +159.9, FF +192.8) | met |
| Hold, func | 8 ps uncertainty | FF +11.9 ps (TT +19.9, SS +34.4) | FF +9.2 ps (TT +18.3, SS +35.0) | met |
| Shift mode | 100 MHz, 40% port budgets | setup +5.61 ns, hold +11.9 ps | setup +5.64 ns, hold +9.2 ps | met |
| Throughput, latency, refill | 4 per cycle, 4 cycles, 1,024 cycles | 4.0, 4, 1,024 | 4.0, 4, 1,024 | met |
| Outline | one die for both, at most 28,227 um2 | 235.44 x 117.72 um (27,716.0 um2) | the same die, rows and macro places | met |
| Starting utilization | 52% (product), at most 56% (speed grade) | 52.02% | 53.31% | met |
| Clock pins at SS | at least 5 ps under 60 ps | 53.7 ps worst (TT 38.5 ps) | 53.7 ps worst | met |
| Port skew | sign-off's bar (50 and 41.7 ps) | 15.1 ps | 23.1 ps | met |
| SLVT share | at most 35% of instances | 7.6% | 11.4% | met |
| IR drop | 3% per rail | 1.87% (VSS; VDD 1.56%, `release-2.0-rebuild`) | 1.53% (VSS; VDD 1.44%, `release-2.0-rebuild`) | met |
| Power at SS on the workload | reported | 59.36 mW (logic 19.17 mW), 14.84 pJ per descriptor | 76.26 mW (logic 24.63 mW), 15.88 pJ per descriptor | reported |
| `hdr_in` hold buffers | at most 58 | 0 (hold +18.0 ps at FF, setup +276.5 ps at SS) | 0 (hold +24.6 ps at FF, setup +96.1 ps at SS) | met |
| Global routing overflow | none before detailed routing | 306 tracks | 286 tracks | missed |
| Cell audit | approved cells on every netlist | pass, seven netlists | pass, seven netlists | met |
| Coverage | release 1.6's 100% and 98.1% | 100%, 98.1% | 100%, 98.1% | met |
| Mutants | sign-off's bars | 90.0% all, 85.0% control | 90.0% all, 85.0% control | met |
| Spare cells | 60 clusters, check passing | 60, 19.66 um coverage | 60, 19.69 um coverage | met |
| Cells and area | about 53,000 cells planned; the size check allows 79,500 | 66,643 synthesized, 75,171 placed, 12,010.0 um2 | 70,341 synthesized, 81,756 placed, 12,447.2 um2 | within the check |
| Gate simulation, equivalence | bench on every netlist; layout equal to RTL | pass | pass | met |


### Targets of earlier releases

Every figure in the next table comes from the release 1.4 run; release 1.5's
sign-off figures are the same within 0.1 ps, 0.01 mW and 0.01 points,
release 1.6's equal release 1.4's and 1.5's (the layouts are the same
files), and each release's own targets follow below. Timing rests on the typical-only SRAM views
and is an estimate for paths through the macros.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +39.7 ps (TT +313.2, FF +366.5) | met |
| Hold, func | 8 ps uncertainty, SS and FF | +10.5 ps at FF, +32.1 ps at SS | met |
| Shift mode | 100 MHz, 40% port budgets | setup +5.63 ns, hold +10.5 ps | met |
| Throughput | 4 descriptors per cycle | 4.0, no update dropped | met |
| Decision latency | at most 4 cycles pin to pin | 4 | met |
| Refill interval | every meter every 1,024 cycles | 1,024 | met |
| Header bus | exactly two cycles, registered at entry and exit, 500 ps to each neighbour | 0 of 1,152 flops and 0 of 1,152 port buffers outside their 5.6 um bands; pin to flop 3.73 um median, 5.09 um largest (bound 8.32 um); port slacks at SS +265.3 ps worst, +285.7 median (`hdr_in`) and +302.5 ps worst, +338.1 median (`hdr_out`); `hdr_in` hold at FF +13.2 ps with 573 hold buffers; crossing +357.4 ps worst at SS, hold +49.3 ps at FF | met |
| Size | about 53,000 cells, `PROFILES` 8 to 24; the size check allows 79,500 | 66,937 synthesized at `PROFILES` = 8, 77,543 placed with 1,140 spare cells | within the check, above the plan |
| Outline | 2:1, long side east-west; die at most 28,227 um2 | 235.44 x 117.72 um (27,716.0 um2) | met |
| Starting utilization | 52% | 52.11% on the floorplan's cells and the placed spares, within 0.5 points (56.1% final) | met |
| SLVT share | at most 35% of instances | 5.6% final | met |
| Cell list | approved cells only | audit passes on all seven netlists, synthesis to ECO | met |
| Clock skew, port skew | sign-off's bars | 106.2 ps with the entry register clocked ahead on purpose (40.1 ps over the other flops at SS), port skew 18.4 ps at SS | met |
| Clock-pin slew | 60 ps at TT (sign-off); 60 ps at SS on every clock network pin (SDC, project clock report) | 36.0 ps at TT; 53.2 ps at SS, 44.2 at TT, 41.3 at FF of 16,563 pins | met |
| Routing, DRC | no marker | 0 router violations, 0 DRC markers in the judged rules, LVS pass | met |
| Static IR drop | 3% per rail | 1.50% worst rail | met |
| Power | reported | 59.09 mW on the workload at SS, 40.19 mW of it in the SRAMs | reported |
| Timing exceptions | each with a reason | 328 endpoints under exceptions | met |
| Gate simulation | bench passes on every netlist | synthesized and final netlists pass | met |
| Coverage, mutants | 90% lines and branches; sign-off's bars | 100% lines, 98.1% branches; 28/30 and 17/20 in the default draw; the new survivor (a slot enable) is caught by the bank queue check (`make combine-check-bad`) | met |
| Scan | at most 16 chains | 16: 15 of 962 or 963 flops on `clk`, one of 81 on `reg_clk`; shift simulation passes on the final netlist | met |
| Hand-off views | checked against the block | abstract, SS/TT/FF views within 0.72 ps (2 ps allowed), both SDCs stand alone | met |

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

Release 1.4 had targets of its own, against the release 1.3 run:

| Target | Release 1.3 | Release 1.4 | Status |
|---|---|---|---|
| Starting utilization 52% within the floorplan check's tolerance | 50.66% | 52.11% | met |
| Die area below 28,226.9 um2 | 28,226.9 um2 | 27,716.0 um2 | met |
| Every clock pin at least 5 ps under 60 ps at SS | 58.3 ps | 53.2 ps | met |
| Spare cells, about 1% of the cell area, with check and map | none | 1,140 cells, 130.3 um2 (1.1%) | done |
| Logic power at most 19.3 mW | 18.88 mW | 18.90 mW | met |
| Placed cells other than spares at most 76,600 | 75,849 | 76,403 | met |
| Their area at most 12,100 um2 | 11,972.6 um2 | 11,955.5 um2 | met |
| Worst paths in the release record | none | ten setup at SS, ten hold at FF, one of each in shift | done |
| Bank queue check with joins, next-slot mutation caught | no joins | caught by the check and by the system bench | done |

Release 1.5 had targets of its own, against the release 1.4 run
(`release-1.4`), each figure from `release-1.5` unless named otherwise:

| Target | Release 1.4 | Release 1.5 | Status |
|---|---|---|---|
| Base rebuilt from committed files equal to release 1.4 | release 1.4's DEF, netlist, SPEF and GDS | same SHA-256 for all four (GDS with its dates zeroed), `make base-hashes` | met |
| SIGNOFF PASS of the change's configuration, pending list empty, with `frozen`, `equiv` and `rtl` | not applicable | SIGNOFF PASS, 29 passed; `signoff/pending` empty | met |
| Metal only: no cell added, removed, moved or resized; nets rerouted at most the patch's | not applicable | 0, 0, 0, 0; 65 nets rerouted, all of them patch nets; `base_layers` unchanged; V7, M8, V8 and M9 unchanged | met |
| Wires outside the patch and power nets below M8 unchanged | not applicable | 79,628 nets outside the patch unchanged (`make monitor-nets`); VDD and VSS below M8 unchanged, 42,118 shapes (`make monitor-power-nets`) | met |
| Setup and hold not negative, both modes, every corner | setup SS +39.7 ps, hold FF +10.5 ps | setup SS +39.7 ps (TT +313.2, FF +366.5), hold FF +10.6 ps (TT +16.1, SS +32.1); shift setup +5.63 ns, hold +10.6 ps | met |
| Paths through the patch | not applicable | worst setup at SS +129.9 ps, worst hold at FF +50.1 ps, both modes (`make patch-paths`) | met |
| Decision latency, throughput, refill interval | 4, 4, 1,024 | 4, 4, 1,024 | met |
| Port budgets, header bus bands and slacks | sign-off's port budgets met; 0 bus flops out of band; `hdr_in` +265.3 / +13.2 ps, crossing +357.4 / +49.3 ps, `hdr_out` +302.5 / +49.1 ps (setup SS / hold FF) | port budgets met (sign-off `slack`, `constrained`); 0 bus flops out of band (floorplan check on the final DEF); `hdr_in` +266.1 / +13.4 ps, crossing +357.1 / +49.3 ps, `hdr_out` +301.8 / +48.9 ps, read by `scripts/bus_figures.py` from the run's sign-off folder after the run | met |
| Every clock pin at least 5 ps under 60 ps at SS | 53.2 ps | 53.2 ps worst; MONITOR flops on leaf 0 and leaf 3 of the configuration gate, slowest pin 52.7 ps | met |
| IR drop within 3% per rail; SLVT within 35% | 1.50%, 5.6% | 1.50%, 5.6% | met |
| Cell audit on every netlist, the change's included | pass | pass on nine netlists, the grafted synthesis and the final layout included | met |
| Coverage and mutants bars on the patched copy | 100%, 98.1%; 28/30, 17/20 | 100%, 98.1%; 28/30, 16/20 | met |
| Spares used, as few as the function needs | none | 36 in six clusters (`spare_c09`, `c14`, `c16`, `c26`, `c38`, `c50`) | done |
| Masks that change | none | 13: M1 to M7 and V1 to V6 | done |
| Power on the workload at SS | 59.09 mW | 59.09 mW | reported |

Release 1.6 had targets of its own, against the release 1.5 run
(`release-1.5`, and `release-1.4` for the base where release 1.5 ran only
the change), each figure from `release-1.6` unless named otherwise:

| Target | Release 1.5 | Release 1.6 | Status |
|---|---|---|---|
| Bench passes at 0.833, 1.0 and 1.25 ns and at drifting phase, base and patched | 1.0 ns at one phase only; at 0.833 and 1.25 ns `registers`, `refill`, `bypass` and `storm` stop (bench run record) | 240 of 240 runs pass at ten clock points: 1.0 ns at phases 2.3, 1.1 and 2.7 ns and with 100 ppm of drift, 0.833 ns at 0.3, 1.45 and 3.1 ns, 1.25 ns at 0.3 and 2.2 ns, 0.9 ns with 150 ppm (`make bench-matrix`) | met |
| Twelve sign-off runs kept, every earlier check kept | 12 runs | 12 runs at 1.0 ns with release 1.5's stimulus; checks per run 2,951,280 to 3,388,851 (base) and 3,089,945 to 3,555,770 (patched), none taken out (`make check-counts`, table in the release record) | met |
| Register port by transaction within a stated window | cycle-exact only | cycle-exact and by transaction; window in the specification (Register access, Port timing) | met |
| New checks fail on bad inputs | none | `reg_ack` a cycle late: outside its window; edges counted once: a distance never hit; acknowledge cleared late: passes at 1.0 ns, fails at 1.25 ns (`make bench-bad`) | met |
| Resets in both clocks | 32 `clk`, 64 `reg_clk` cycles | the longer of the specification's two minimums | met |
| All sign-off runs under 40 s together | 28.3 s base (`release-1.4`), 24.9 s patched | 26.4 s base, 25.6 s patched | met |
| Coverage at release 1.5's or better | 100%, 98.1% | 100%, 98.1% base; 100%, 98.1% patched | met |
| Mutants bars, survivors listed | 28/30, 17/20 base (`release-1.4`); 28/30, 16/20 patched | 28/30, 17/20 base; 28/30, 17/20 patched; the same five survivors; no mutant in the MONITOR logic | met |
| Gate simulation and sign-off bench pass on the new bench | pass | pass, both configurations | met |
| Both targets from one clean checkout, pending lists empty | `make signoff-monitor` only | `make signoff` and `make signoff-monitor`, both SIGNOFF PASS | met |
| Layout, timing, power | release 1.5's | the same files and figures (base hashes, `frozen`); power 59.09 mW | met |

## Hand-off package

`make signoff` writes each grade's package, all from the database after
the ECO: the product's to `build/handoff/` and the speed grade's to
`build/grade_1200/handoff/`. Both have the same abstract geometry, since
the layouts share outline, pins and macro places, and each has its own
timing views, constraints and manifest. The views of both grades carry the
same library names, so a chip takes every file from the package of the
grade it builds. `doc/integration.rst` describes each file and its checks:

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
* `saurashtra_sc_spare_cells.csv`: the spare cell map (name, master,
  cluster, place);
* `MANIFEST.txt`: the commit, the verdict line of the same run and the
  SHA-256 of each file.

## What is closed and what is open

Closed in release 2.0 (`runs/2026-12-26-speed-grade.rst`,
`runs/2026-12-26-release-2.0.rst`):

* MONITOR is part of the RTL; `eco/`, the metal change's flow scripts,
  targets and configuration are gone, and release 1.4's hash list is in
  `runs/`. The four faulty MONITOR copies fail their runs in
  `make monitor-bad` and as sign-off faults of both configurations.
* The speed grade: `signoff/saurashtra_sc_1200.toml` with the locked
  limits, `design_1200.json` (twelve runs at 0.833 ns from three start
  phases), `constraints/saurashtra_sc_1200_func.sdc`, and `make
  GRADE=1200`, whose floorplan takes the product's die, rows and macro
  places from the product's floorplan DEF. Both grades' abstracts are the
  same file, byte for byte.
* `make release` builds both grades from one checkout and signs both off,
  then runs the RTL checks once.
* The first table of worst paths by unit at placement for both grades
  (`make unit-paths`), a fresh review of the plan (R1 to R15 in the design
  review), and one RTL change for speed that keeps every cycle: the
  register block's copy of the initialization counter.
* The scan restitch after the tree no longer moves a buffer on a
  functional net, which had broken equivalence on the merged RTL.
* Synchronizer stages stand side by side.
* Gated capture clocks: gates sized before the tree and each gated branch
  trimmed to the ungated mean at SS (within 1 ps on the mean).
* `hdr_in` takes no hold buffer in either grade: the entry branch starts
  at the clock port.
* The spare coverage guard measures on the spare check's own grid.

### Earlier releases

The RTL was frozen as of commit `084aaf6`. One change followed, for a
reason from the second pass's exception audit: the register block copies
the held request into command registers, so the crossing from `reg_clk`
ends at 45 flops (specification, Timing exceptions). Release 1.3 changed
the RTL for power and area with the function unchanged (specification,
RTL freeze), and the outline stayed the same up to release 1.3. Release
1.4 keeps that RTL and sizes the outline again on its netlist with the
spare cells.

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

Closed in release 1.4 (`runs/2026-12-25-outline-spares.rst`,
`runs/2026-12-25-release-1.4.rst`):

* The outline is sized by the floorplan's formula on the netlist that is
  laid out, spare cells included: 235.44 x 117.72 um, 52.1% at the start.
  The held die height, bank row and channels are gone; the floorplan check
  judges the laid-out netlist within half a grid step and fails on release
  1.3's outline around it.
* 1,140 spare cells in 60 clusters (flops, NAND2, NOR2, inverters, a
  buffer, AOI21, OAI21, XOR2, ties; all RVT), by the data flow and within
  20 um of every row. `make check-spares` holds them to their list on the
  final layout and the placement and fails on a removed and on a connected
  spare; the package carries the spare cell map.
* Every clock pin is at least 5 ps under the 60 ps limit at SS: ICGx2 on
  the gates that drive a branch, the tree aimed at 50 ps, the entry stage's
  own root beside the tree's, and the ECO's slew mark at 54 ps.
* `make combine-check` drives joins at every fill level; a slot gate that
  takes the next slot's valid bit fails it (a second bad input) and fails
  the locked system bench's `storm` run.
* `make worst-paths` gives the ten worst setup paths at SS and hold paths
  at FF, and the worst of each in shift, in the release record.

Closed in release 1.5 (`runs/2026-12-25-monitor-change.rst`,
`runs/2026-12-25-release-1.5.rst`):

* MONITOR, CONTROL[5:2]: the specification and register map give the
  function, the cycle of a descriptor's decision in which the bit is read
  (t+2, with the active flag) and what a CONTROL write does to descriptors
  in flight. The plan of the change was reviewed before the RTL patch (12
  findings, `doc/design_review.rst`).
* `eco/monitor_rtl.patch` and `eco/monitor_bench.patch`, applied by make to
  a copy (`make monitor-sources`). The patched bench keeps every existing
  check and adds each pipe monitored alone, a meter shared by two pipes
  with one monitored, a CONTROL write in each cycle from t to t+4 of a
  descriptor in flight, read-back of every CONTROL bit, core and port
  resets, and the same traffic at MONITOR 0, all ones and a partial mask
  giving the same events, counters and meter state. CI runs it on the
  patched RTL in both simulators and on four faulty copies
  (`make monitor-bench-bad`).
* The metal-only change: the patch table `eco/monitor_patch.csv` (written
  by `eco/monitor_patch.py`) names each of the 126 pins that move, its new
  net and the RTL signal; `make monitor` applies it to release 1.4's final
  database, routes the 65 patch nets alone with every other net special,
  splices their wiring back and runs the flow's final report and GDS in the
  `monitor` variant. The MONITOR flops sit on leaves 0 and 3 of the
  register block's configuration clock gate and on scan chains 6, 7 and 8.
* `signoff/saurashtra_sc_monitor.toml`: the locked limits, `[frozen]` on
  release 1.4's rebuilt database (ports, pins, pin order, outline, base
  layers, clock tree but the four MONITOR flops; V7, M8, V8, M9) and goals
  of no cell added, removed, moved or resized and at most the 65 patch nets
  rerouted. `make signoff-monitor` runs it with the project's checks:
  base hashes, nets outside the patch, power nets below M8, the GDS layers
  that changed, the spare check with the used spares and their roles, the
  paths through the patch (`make patch-paths`), scan shift, the reset
  check, the clock report and the worst paths, each on its bad input where
  it has one.

Closed in release 1.6 (`runs/2026-12-25-bench-clock-ratios.rst`,
`runs/2026-12-25-release-1.6.rst`):

* The bench and the model run at any core period from 0.8 to 1.25 ns
  (`+period_ns`), any start phase (`+phase_ns`) and with `reg_clk`
  drifting (`+drift_ppm`), with every `reg_clk` edge kept 5 ps from every
  `clk` edge. Resets last the longer of their two minimum lengths.
* The register port is checked by transaction (data in order, completion,
  no stray acknowledge, read data 0 outside `reg_ack`) and held to the
  window of the specification, beside the cycle-exact comparison, which
  `+port_exact=0` turns off.
* Each timed access is placed from the clock edges of its launch, the
  distances hit are counted and printed, and a distance never hit fails.
* `make bench-matrix` (both benches at ten clock points), `make bench-bad`
  (three bad inputs), `make check-counts` (checks per run against release
  1.5's bench) in the release targets; `make bench-matrix-ci` in CI.
* `make signoff-monitor` also runs the bus figures, the mutant and
  polarity proofs, the cell and power accounts and the gate report, on the
  change's own results.

Open:

* `signoff/pending` is empty for both configurations.
* Global routing still overflows before detailed routing absorbs it:
  306 and 286 tracks at the end of global routing in the product and the speed grade
  of the release run. The cause is named and five attempts are recorded
  (speed grade development record, Global routing overflow); none reached
  zero without breaking another target, so the target is missed.
* The speed grade's timing at placement is not within 5% of 0.833 ns. One
  RTL change kept every cycle (the initialization copy: queue joins from
  -273.5 to -153.8 ps at placement), and the remaining classes (register
  block, event queue, sweeper, bank stages) would need a change of cycle
  that the locked bench forbids or more area than the outline leaves
  (design review, R1). The flow closes the rest with 11.4% SLVT cells.
* No MTBF is stated for the synchronizers at 1.2 GHz: the kit has no
  characterized resolution constant, and none was simulated (R3).

Known weaknesses, none of which fails a check:

* The port window assumes that the clock edges never meet. The bench keeps
  them 5 ps apart, and no run models a synchronizer that resolves a cycle
  late, so the window's extra cycle for it is stated, not simulated.
* A `reg_ack` that comes a cycle late passes the window while transfers
  follow each other; a transfer from an idle port catches it, and the
  cycle-exact comparison catches it on every transfer.
* The port reset sweeps of `reset_port` count their delays in core
  cycles, so at 0.833 ns they cover 32.5 and 36.7 ns, and the last
  `reg_clk` cycle of some meter transfers may go untested. The three start
  phases of the speed grade's runs fall within 33 ps of one another modulo
  a fifth of the period (R14).
* The speed grade's timing views carry the same library names as the
  product's; only the package they come in tells them apart.
* The register block's initialization copy rests on every bank counting
  its clear with the same counter from the same reset; STATUS still reads
  the AND of the eight banks' flags.
* The SRAM timing views are typical only, and their power is what Liberty
  and the specification state, so paths through the macros, power and drop
  are estimates. At 0.833 ns the margin of the SRAM paths is within the
  view's likely error at SS (R8).
* The standard-cell area target of release 1.3 (11,700 um2) was missed
  there after four attempts; the scan flops take some 44% of the cell area.
* The slot clock gates are checked by simulation, not proved.
* The spare cells' coverage of the rows is 19.66 um (product) and 19.69 um (speed grade) against 20 um: the
  band rows beside banks 0 and 7 stand 19.5 um from the nearest point where
  a cluster may go.
* The pipe and scan inputs keep their hold buffers: their minimum input
  delay is 0 from the mean arrival in the specification.
* Four branches stay uncovered (98.1% of branches): the 63-packet
  overflow arm of the bank queues (two), the saturation of a 32-bit
  register counter, and the hold arm of a suppression flag behind its
  clock gate.
* Mutants that survive are listed in the release record; over five draws
  on the release 1.1 RTL every survivor that legal stimulus can reach is
  caught by a bench check, three are proved and twelve are argued
  (`runs/2026-12-24-mutant-survivors.rst`). The arguments are not proofs.
* The RTL check of each final netlist is not a full proof: 431 compare
  points of 45,567 in the product and 382 in the speed grade rest on
  random runs, the banks' stage P1 registers after the SECDED decode and
  some check bits of the SRAM write data (`release-2.0-rebuild`). The project's
  equivalence run pairs registers freely and holds `scan_en` at 0.
* The sign-off command does not judge the SDC's clock transition limit at
  SS; it reads propagated clock pins against the Liberty limit. The
  project's clock report is the check.
* DRC runs on the windows that the command draws and does not judge the
  stock rules that stock blocks also break (43,342 and 43,426 markers).

## Building and testing

The test command is

    make ci

which runs the function checks of the sign-off command for both grades
(lock, design, bench, coverage and mutants for the product; lock, design
and bench for the speed grade, whose twelve runs start at three phases of
0.833 ns), the bench in the four-state simulator, the four-state reset
check, the bank queue check and its bad inputs, the library, audit and
spare check self-tests, the bench at five clock points off the ratio of
four with the bad bench inputs and the four faulty MONITOR copies
(`make bench-matrix-ci bench-bad monitor-bad`), the product's flow through
global placement with its constraint, macro, supply, floorplan, scan and
spare cell checks and their bad inputs, the equivalence of the placed
netlist with the RTL, and the early sign-off runs of both grades (the
product on its placed layout, the speed grade on its synthesized netlist).

`make release` rebuilds both grades from a clean checkout and signs both
off. It builds the product's floorplan first, whose outline and macro
places the speed grade takes, then runs `make signoff` for each grade side
by side (`RELEASE_CORES` cores each, logs in `build/release_1000.log` and
`build/release_1200.log`), and then `make rtl-checks`. `make signoff`
builds one grade to GDS, audits every netlist from synthesis through the
ECO (cells and SLVT share), writes the hand-off package and runs the whole
sign-off of the grade's configuration, then the package checks and the
project's own checks of that layout: floorplan (the header bus bands, the
utilization and the outline, and for the speed grade the product's die and
rows with its own utilization at most 56%), spare cells, scan shift
through every chain and the four-state reset check on the final netlist,
skew, insertion delay and the slew at every clock pin at SS, TT and FF in
both modes, each also on its bad input, and the reports of the run record
(`make bus-figures cell-account register-load power-account gate-report
worst-paths`). `make rtl-checks` runs the four-state reset check on the
RTL, the bank queue check and its bad inputs, the bench at ten clock
points (`make bench-matrix`: 1.0 ns at three start phases and with drift,
0.833 ns at three phases, 1.25 ns at two, 0.9 ns with drift), the bad bench
inputs, the faulty MONITOR copies, and the mutant and polarity proofs.
Every target takes `GRADE=1200` for the speed grade, which builds in
`build/grade_1200`. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The
bench takes `+period_ns`, `+phase_ns` (the first rising `reg_clk` edge),
`+drift_ppm` and `+port_exact=0`, which leaves the register port to the
transaction check alone. The block is flat, so no timing across levels is
needed.

Needed on the machine: the sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
and the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. `build/` holds every generated file and is
not committed. A release build of both grades with its sign-off copies
takes some 30 GB of disk.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros, and of the LVT clock gate for the project's netlist simulations |
| `tb/` | reference model and testbench |
| `tests/` | own check benches and their good and bad inputs |
| `constraints/` | SDC for the functional mode of each grade and the shift mode |
| `flow/` | layout configuration and hook scripts |
| `scripts/` | library reduction, audit and layout checks |
| `tools/` | tool-specific scripts, make include and versions |
| `signoff/` | sign-off configurations of the product and the speed grade, locked limits of both, pending items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and release 1.4's hash list |

Release 2.0
===========

Release 2.0 is commit ``8054a1b``. It carries MONITOR in the RTL, the
locked bench and model of release 1.6 with the monitor bench patch applied,
the initialization copy in the register block, and the layout fixes of this
release: the scan restitch that keeps functional buffers, synchronizer
stages side by side, spare coverage measured on the spare check's grid,
the clock gates sized before the tree with each gated branch trimmed to
the ungated mean, the header bus entry branch from the clock port, and the
ECO's clock slew repair mending each net once. The product at 1.0 GHz is
laid out anew from it, and the speed grade at 1.2 GHz on the product's
outline, pins and macro places.

Runs named here
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - ``release-2.0-trial``
     - ``c4555ef``
     - ``make release SIGNOFF_ARGS=--record RELEASE_CORES=7`` from a
       clean checkout, beside a development sign-off run and CI
     - Stopped when the disk filled: the sign-off faults of two
       development runs each copied a build, and the machine's volume ran
       out during the product's GDS merge
   * - ``release-2.0-first``
     - ``c4555ef``
     - The same command from a new clean checkout
     - Product SIGNOFF PASS (29 passed); the cell account stopped on
       seven threads (it takes four at most). The speed grade failed
       sign-off's ``clocks``: port skew 60.1 ps at SS against 41.7 ps. The
       run was stopped before its speed grade finished the project's
       checks.
   * - ``release-2.0``
     - ``8054a1b``
     - The same command from a new clean checkout
     - SIGNOFF PASS saurashtra_sc (29 passed) and SIGNOFF PASS saurashtra_sc_1200 (29 passed), pending lists empty
   * - ``release-2.0-rebuild``
     - ``8054a1b``
     - The same command from a new clean checkout, after the release, to
       read figures that the release record did not keep (Rebuild)
     - SIGNOFF PASS saurashtra_sc (28 passed) and SIGNOFF PASS
       saurashtra_sc_1200 (28 passed), ``lock`` not applicable; the
       sign-off figures equal those of ``release-2.0``
   * - ``ci-2.0``
     - ``c4555ef``
     - ``.ci/run`` from a clean clone with an empty ``HOME``
     - ``ci: 12 passed``, 32 minutes

The port skew of ``release-2.0-first`` came from the ECO's clock slew
repair, which read the slews once and ran three rounds on that reading:
it split ``clknet_leaf_12_clk`` three times, which put three BUFx16f in
front of ``clkbuf_5_5__f_clk`` and left the 28 pipe input registers on its
leaves 60 ps behind the mean arrival
(``u_decide.input_length_q[53]`` at 334.1 ps against 274.0 ps). A net is now
mended once. In the product's run the same repair upsized two drivers in
its first round and did nothing after, so the product's ECO is unchanged
by the fix.

The run
-------

``make release SIGNOFF_ARGS=--record RELEASE_CORES=7`` in a clean clone of
``8054a1b`` ran from 04:00 to 05:17 (77 minutes) and exited 0: both
grades' ``make signoff`` ended with status 0, and ``make rtl-checks``
passed. Every project and package check that those targets run passed,
and each one that has a bad input failed on it as it must: the package
checks (abstract, timing model, constraints), the floorplan check (bank 0
reversed, a bus flop moved, release 1.3's outline, which for the speed
grade fails on the die), the spare check, scan shift, the clock report
(before the tree, and a weak clock buffer), the bank queue check, the bad
bench inputs, the four faulty MONITOR copies, and the mutant and polarity
proofs, each ending as listed. The bench matrix ran 120 runs at ten clock
points with none failing (129 s on 5 jobs, 637 s of runs). The layout
pictures were drawn afterwards from the run's final DEFs with
``flow/picture.tcl``.

Verdicts
--------

Both sign-off runs of ``release-2.0`` end in a pass, each with its
pending list empty::

    SIGNOFF PASS saurashtra_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS saurashtra_sc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` has nothing to judge in a run with ``--record``, which wrote
both configurations' figures to ``runs/signoff.csv``. The four faulty
MONITOR copies are sign-off faults of both configurations, and ``faults``
passed in both (each copy fails the bench). The two grades' abstracts,
``build/handoff/saurashtra_sc.lef`` and
``build/grade_1200/handoff/saurashtra_sc.lef``, are the same file byte for
byte (``cmp``); this comparison was made on the run's folders and is not a
make target.

Before and after
----------------

The release 1.6 column is release 1.4's layout as release 1.6 signed it
off (``release-1.6``), the other two are ``release-2.0``. Figures come from
each run's sign-off report. Timing through the SRAMs rests on their
typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (product)
     - Release 2.0, 1.0 GHz
     - Release 2.0, 1.2 GHz
   * - Setup, func, SS
     - +39.7 ps
     - +52.1 ps
     - +33.9 ps
   * - Setup, func, TT
     - +313.2 ps
     - +282.4 ps
     - +159.9 ps
   * - Setup, func, FF
     - +366.5 ps
     - +367.8 ps
     - +192.8 ps
   * - Hold, func, FF
     - +10.5 ps
     - +11.9 ps
     - +9.2 ps
   * - Hold, func, TT
     - +16.1 ps
     - +19.9 ps
     - +18.3 ps
   * - Hold, func, SS
     - +32.1 ps
     - +34.4 ps
     - +35.0 ps
   * - Setup, shift, SS
     - +5.63 ns
     - +5.61 ns
     - +5.64 ns
   * - Hold, shift, FF
     - +10.5 ps
     - +11.9 ps
     - +9.2 ps
   * - Clock latency at SS
     - 248.7 ps
     - 265.3 ps
     - 273.7 ps
   * - Clock skew (sign-off)
     - 106.2 ps
     - 119.9 ps
     - 143.2 ps
   * - Port skew
     - 18.4 ps
     - 15.1 ps
     - 23.1 ps
   * - Clock slew at TT (sign-off)
     - 36.0 ps
     - 37.7 ps
     - 35.3 ps
   * - Power at SS on the workload
     - 59.09 mW
     - 59.36 mW
     - 76.26 mW
   * - Logic power (less the SRAMs)
     - 18.90 mW
     - 19.17 mW
     - 24.63 mW
   * - SRAM power
     - 40.19 mW
     - 40.19 mW
     - 51.63 mW
   * - Energy per descriptor at four a cycle
     - 14.77 pJ
     - 14.84 pJ
     - 15.88 pJ
   * - Static IR drop, worst rail
     - 1.50%
     - 1.87%
     - 1.53%
   * - Synthesized cells
     - 66,937
     - 66,643
     - 70,341
   * - Placed cells
     - 77,543
     - 75,171
     - 81,756
   * - Standard-cell area
     - 12,085.8 um2
     - 12,010.0 um2
     - 12,447.2 um2
   * - Final utilization
     - 56.1%
     - 55.8%
     - 57.5%
   * - Die
     - 235.44 x 117.72 um
     - 235.44 x 117.72 um
     - 235.44 x 117.72 um
   * - Coverage, lines and branches
     - 100.0%, 98.1%
     - 100.0%, 98.1%
     - 100.0%, 98.1%
   * - Mutants caught, all and control
     - 93.3%, 85.0%
     - 90.0%, 85.0%
     - 90.0%, 85.0%
   * - Bench time in sign-off
     - 26.4 s
     - 27.7 s
     - 31.7 s
   * - DRC markers (judged), stock markers
     - 0, 43899
     - 0, 43342
     - 0, 43426

Energy per descriptor is the power on the workload at SS divided by four
descriptors a cycle. The speed grade's SRAM power is the locked 3.6 and
2.4 mW per macro, the product's 3 and 2 mW.

Worst paths by class
--------------------

The worst setup path into each unit's registers at SS on the final
database with the flow's extraction and propagated clocks
(``scripts/worst_paths.tcl`` with ``WORST_UNITS``, the ``make unit-paths``
table, read on this run's results). Skew is capture less launch latency
with the OCV derates, before the reconvergence credit (crpr).

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz slack, levels, skew, crpr (ps)
     - Limited by
     - 1.2 GHz slack, levels, skew, crpr (ps)
     - Limited by
   * - Queue joins
     - 49.8, 22, -49.5, 19.6
     - logic depth
     - 25.4, 15, -66.5, 20.6
     - clock skew
   * - Combine merge
     - 596.5, 4, -45.5, 15.0
     - clock skew
     - 412.0, 4, -53.6, 15.8
     - clock skew
   * - Bank read-modify-write and bypass
     - 42.9, 19, -59.8, 15.0
     - clock skew
     - 46.2, 20, -49.0, 15.8
     - clock skew
   * - SECDED decode
     - 62.7, 11, -55.2, 15.0
     - clock skew
     - 72.2, 11, -36.7, 25.5
     - one stage
   * - Bank write and history
     - 61.6, 18, -48.6, 47.9
     - logic depth
     - 38.2, 15, -52.3, 32.9
     - logic depth
   * - Bank stage A and R
     - 129.4, 10, -42.6, 15.0
     - logic depth
     - 118.2, 10, -52.8, 20.6
     - clock skew
   * - Decision lookup
     - 160.7, 7, -58.1, 19.6
     - clock skew
     - 63.4, 5, -57.3, 0.0
     - input delay budget
   * - Sweeper
     - 70.7, 14, -51.9, 24.7
     - logic depth
     - 39.3, 18, -44.4, 20.6
     - logic depth
   * - Event queue
     - 102.9, 14, -56.9, 15.0
     - clock skew
     - 64.0, 18, -41.0, 15.8
     - logic depth
   * - Register block
     - 42.4, 18, -46.3, 19.6
     - logic depth
     - 41.9, 19, -57.6, 20.6
     - clock skew
   * - Header bus
     - 272.3, 1, -145.0, 0.0
     - input delay budget
     - 88.9, 1, -162.5, 0.0
     - input delay budget
   * - Inputs
     - 213.0, 3, -59.1, 0.0
     - input delay budget
     - 63.4, 5, -57.3, 0.0
     - input delay budget
   * - Outputs
     - 219.8, 2, -68.9, 15.0
     - output delay budget
     - 119.7, 1, -57.6, 15.8
     - output delay budget

In the speed grade the queue joins start at a queue's own flags
(``slot_valid_q``) and no path starts at a bank's initialization flag.
The product's worst queue join still starts at bank 4's own flag, which
takes part in that bank's queue take, not the die-wide AND.

Clock trees and the header bus
------------------------------

The project's clock report on the final databases, SS in func:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - Worst clock pin slew at SS (limit 55 ps in the release targets)
     - 53.7 ps (``clkbuf_leaf_0__014654_/A``)
     - 53.7 ps (``eco_clock_split36607/A``)
   * - Register clock arrivals at SS, min, mean, max
     - 273.0, 294.2, 306.5 ps
     - 290.6, 303.1, 322.9 ps
   * - Entry stage mean at SS
     - 180.2 ps
     - 177.6 ps
   * - SRAM clock arrivals at SS, spread
     - 20.7 ps
     - 39.2 ps
   * - SLVT share of standard cells
     - 7.6% (5,691 of 75,171)
     - 11.4% (9,282 of 81,756)

The SLVT cells come from the flow's timing repair and sit on the paths of
the table above, the deepest classes first (queue joins, bank
read-modify-write, bank write and history, sweeper, register block); the
clock trees and flops have none.

The header bus (``make bus-figures``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - ``hdr_in`` setup at SS, worst and median
     - +276.5, +286.5 ps
     - +96.1, +105.3 ps
   * - ``hdr_in`` hold at FF, worst and median
     - +18.0, +22.0 ps
     - +24.6, +30.8 ps
   * - Cells on the input paths besides port buffers and flops (hold buffers)
     - 0
     - 0
   * - Crossing setup at SS, hold at FF (worst)
     - +552.4, +39.7 ps
     - +185.1, +29.8 ps
   * - ``hdr_out`` setup at SS, hold at FF (worst)
     - +273.7, +48.5 ps
     - +149.9, +40.6 ps

Hold buffers by the step that placed them (``make cell-account``): the
product 914 after the tree, 495 after global routing and 35 in the ECO
(1,444), the speed grade 918, 412 and 65 (1,395). None is on ``hdr_in``.

Outline and utilization
-----------------------

The product's netlist fills release 1.4's outline at 52.02% (floorplan
check; the floorplan's own count gives 52.03%): cells with scan twins and
spares 11,154.1 um2 and macros 2,481.2 um2 on the 231.12 x 113.4 um core,
22 um2 less than release 1.4's floorplan netlist (52.11%), so the die stays
at 235.44 x 117.72 um (27,716.0 um2). One grid step up (237.6 x 118.8 um
die, 233.28 x 114.48 um core) would have left about 230 um2 for the RTL
changes at 52.0% and 363 um2 at the floorplan check's bound of 52.5%,
against release 1.4's floorplan netlist; none of it was needed. The speed
grade's netlist fills the same outline at 53.31%.

Global routing overflow
-----------------------

Global routing ends with an overflow of 306 tracks on 292 gcell edges in
the product and 286 tracks on 284 edges in the speed grade; detailed
routing ends with no violation in both. The cause and the five attempts
are in the speed grade development record. The target of no overflow
before detailed routing is missed.

Mutants and coverage
--------------------

Both configurations draw the same 54 mutants from the same RTL: 44 caught,
2 equivalent, 2 set aside and 6 survived, control mutants 85.0%. No
mutant of the default draw lies in the MONITOR logic; the four faulty
MONITOR copies fail the bench in sign-off's ``faults`` of both
configurations. Five survivors carry release 1.6's numbers and changes (20, 21, 98,
108, 110). The sixth is new: bit 1 of the syndrome stuck at 1 in bank
3's correction compare (``sc_secded_decode.sv``), which the locked bench's
ecc test does not reach. After this run ``tests/secded_tb.sv``
(``make secded-check``) drives the encoder and decoder with every
single-bit error and a spread of double errors, and fails on the same
fault with 3,224 failures (``make secded-check-bad``, commit ``062ff7f``);
the release run did not include it. Coverage is 100% of lines and 98.1% of
branches in both configurations, release 1.6's figures.

What failed or went unchecked
-----------------------------

* Global routing overflow is not zero in either grade (306 and 286
  tracks); the target is missed after five attempts.
* Placed timing of the speed grade is not within 5% of 0.833 ns before
  the flow's repairs: one RTL change kept every cycle, and the flow closed
  the rest with 11.4% SLVT cells.
* No MTBF is given for the synchronizers at 1.2 GHz.
* The SECDED check bench came after this run and is not part of it; it was
  run on its own on commit ``062ff7f`` (pass, and fail on its bad input).
* The two grades' abstracts were compared with ``cmp`` on the run's
  folders, not by a make target.
* The layout pictures were drawn from the run's DEFs by ``flow/picture.tcl``
  outside make, since make's dry run showed the stamps being read again.
* In ``release-2.0-first`` the speed grade's project checks after the
  sign-off run were not completed; that run stands only for its product
  verdict and the port skew that it found.

Releases 1.0 to 1.6
-------------------

Every release from 1.0 to 1.6 was signed off by a run from a fresh clone
of its release commit. The table gives that commit, the command the
release record gives for the run, the configuration it was judged under
with its verdict, and the SHA-256 of the testbench, the reference model
and the locked limits as stored at the commit. The hashes are taken with
``git show COMMIT:PATH | sha256sum``. Where the change's configuration
was signed off, the bench and model are also given after
``eco/monitor_bench.patch`` of the same commit is applied to them, as the
recipe of ``build/monitor/design.json`` does (``patch -s --batch -d
build/monitor/tb -p2``). That patched pair is what the simulator ran for
``signoff/saurashtra_sc_monitor.toml``.

.. list-table::
   :header-rows: 1
   :widths: 7 20 23 27 23

   * - Release
     - Commit
     - Rebuild from a checkout of the commit
     - Configuration
     - Bench, model and limits it was signed against (sha256, first 12 digits)
   * - 1.0
     - ``cf0ebb2``

       ``cf0ebb20a3d413babb012da1eb338f56f4a9df7e``
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
     - ``signoff/saurashtra_sc.toml``

       ``SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
     - bench ``f75154a1495c``

       model ``73cc2d5fdc06``

       limits ``106aca43ecf3``
   * - 1.1
     - ``ffc7276``

       ``ffc7276a8cb4c783267c29e6b7fca2c25c1c3d3a``
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
     - ``signoff/saurashtra_sc.toml``

       SIGNOFF PASS with 28 checks passed and six not applicable (frozen,
       antenna, rebuilt, levels, faults, record). The release 1.1 record
       quotes no verdict line, and this is the account of the README of
       that release.
     - bench ``f75154a1495c``

       model ``73cc2d5fdc06``

       limits ``106aca43ecf3``
   * - 1.2
     - ``5a1d0df``

       ``5a1d0df9ddf163e256e3d281874cb1226e94bcd6``
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
     - ``signoff/saurashtra_sc.toml``

       ``SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
     - bench ``bc3a85a65efd``

       model ``73cc2d5fdc06``

       limits ``106aca43ecf3``
   * - 1.3
     - ``4a12cfd``

       ``4a12cfdcd5a844260718960c854533c45bda167d``
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
     - ``signoff/saurashtra_sc.toml``

       ``SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
     - bench ``bc3a85a65efd``

       model ``73cc2d5fdc06``

       limits ``106aca43ecf3``
   * - 1.4
     - ``46a0bff``

       ``46a0bff15fb643db246a8d5d3c1dfbe7a1c0b477``
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
     - ``signoff/saurashtra_sc.toml``

       ``SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
     - bench ``bc3a85a65efd``

       model ``73cc2d5fdc06``

       limits ``106aca43ecf3``
   * - 1.5
     - ``70f9e69``

       ``70f9e691636c2694f1adad1c34ea79f0287ae298``
     - ``make signoff-monitor SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
     - ``signoff/saurashtra_sc_monitor.toml`` only. The base configuration
       was not run again, since its inputs are release 1.4's.

       ``SIGNOFF PASS saurashtra_sc-monitor: 29 passed; not applicable:
       antenna, rebuilt, levels, faults, record``
     - Committed bench ``bc3a85a65efd``, model ``73cc2d5fdc06``,
       limits ``106aca43ecf3``

       Patched bench ``d2527367e413``, model ``6919f6211a94``
   * - 1.6
     - ``732cc52``

       ``732cc525dd66a2f10d64a2399db2b7720eef26bf``
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8``, then in the
       same checkout ``make signoff-monitor SIGNOFF_ARGS=--record
       SIGNOFF_CORES=8``
     - ``signoff/saurashtra_sc.toml``

       ``SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``

       ``signoff/saurashtra_sc_monitor.toml``

       ``SIGNOFF PASS saurashtra_sc-monitor: 29 passed; not applicable:
       antenna, rebuilt, levels, faults, record``
     - Committed bench ``118f0c48e4ad``, model ``73cc2d5fdc06``,
       limits ``106aca43ecf3``

       Patched bench ``65ffc98a11c3``, model ``6919f6211a94``

The limits file and the committed model are the same in every release.
The committed bench changed in releases 1.2 and 1.6. Release 1.5 added
the patch, and release 1.6 carried it onto its new bench.

The locked copies that sign-off compares with today are the bench and
model of release 1.6 with the change's patch applied (``65ffc98a11c3``
and ``6919f6211a94``) and the same limits (``106aca43ecf3``). No release
commit stores that bench or that model as ``tb/saurashtra_sc_tb.sv`` and
``tb/sc_model.sv``, and none carries ``signoff/saurashtra_sc_1200.limits.toml``,
which the lock now also holds. A rebuild of any release from its commit
is therefore expected to fail sign-off's ``lock`` check against today's
locked copies, and so to end in SIGNOFF FAIL whatever the other checks
find. No such rebuild has been run.

Note that the patch of ``732cc52`` was made on the bench of ``1619a1e``,
which ``732cc52`` then changed. Its four bench hunks apply three lines earlier than
written, and ``patch`` leaves a ``saurashtra_sc_tb.sv.orig`` beside the
result. The patched bench is the one hashed above (``65ffc98a11c3``).

Full SHA-256 of the files above:

.. list-table::
   :header-rows: 1

   * - Release
     - File
     - SHA-256
     - Equal to the lock of release 2.0
   * - 1.0
     - ``tb/saurashtra_sc_tb.sv``
     - ``f75154a1495c332c593e9eafb541f15864ad2dd46d1cbfe264a23cc0661b84be``
     - no
   * - 1.0
     - ``tb/sc_model.sv``
     - ``73cc2d5fdc0613a66c08ca648f6cb59ea569987aaf35620f009e4afcbc98e38e``
     - no
   * - 1.0
     - ``signoff/saurashtra_sc.limits.toml``
     - ``106aca43ecf3d6b1b00a77b521a7a9533fa21375da101c7e84a51ca2ca1a9591``
     - yes
   * - 1.1
     - ``tb/saurashtra_sc_tb.sv``
     - ``f75154a1495c332c593e9eafb541f15864ad2dd46d1cbfe264a23cc0661b84be``
     - no
   * - 1.1
     - ``tb/sc_model.sv``
     - ``73cc2d5fdc0613a66c08ca648f6cb59ea569987aaf35620f009e4afcbc98e38e``
     - no
   * - 1.1
     - ``signoff/saurashtra_sc.limits.toml``
     - ``106aca43ecf3d6b1b00a77b521a7a9533fa21375da101c7e84a51ca2ca1a9591``
     - yes
   * - 1.2
     - ``tb/saurashtra_sc_tb.sv``
     - ``bc3a85a65efd1422bba999457bdc59cacf10b261f55407b023ddb4e1fd54d014``
     - no
   * - 1.2
     - ``tb/sc_model.sv``
     - ``73cc2d5fdc0613a66c08ca648f6cb59ea569987aaf35620f009e4afcbc98e38e``
     - no
   * - 1.2
     - ``signoff/saurashtra_sc.limits.toml``
     - ``106aca43ecf3d6b1b00a77b521a7a9533fa21375da101c7e84a51ca2ca1a9591``
     - yes
   * - 1.3
     - ``tb/saurashtra_sc_tb.sv``
     - ``bc3a85a65efd1422bba999457bdc59cacf10b261f55407b023ddb4e1fd54d014``
     - no
   * - 1.3
     - ``tb/sc_model.sv``
     - ``73cc2d5fdc0613a66c08ca648f6cb59ea569987aaf35620f009e4afcbc98e38e``
     - no
   * - 1.3
     - ``signoff/saurashtra_sc.limits.toml``
     - ``106aca43ecf3d6b1b00a77b521a7a9533fa21375da101c7e84a51ca2ca1a9591``
     - yes
   * - 1.4
     - ``tb/saurashtra_sc_tb.sv``
     - ``bc3a85a65efd1422bba999457bdc59cacf10b261f55407b023ddb4e1fd54d014``
     - no
   * - 1.4
     - ``tb/sc_model.sv``
     - ``73cc2d5fdc0613a66c08ca648f6cb59ea569987aaf35620f009e4afcbc98e38e``
     - no
   * - 1.4
     - ``signoff/saurashtra_sc.limits.toml``
     - ``106aca43ecf3d6b1b00a77b521a7a9533fa21375da101c7e84a51ca2ca1a9591``
     - yes
   * - 1.5
     - ``tb/saurashtra_sc_tb.sv``
     - ``bc3a85a65efd1422bba999457bdc59cacf10b261f55407b023ddb4e1fd54d014``
     - no
   * - 1.5
     - ``tb/sc_model.sv``
     - ``73cc2d5fdc0613a66c08ca648f6cb59ea569987aaf35620f009e4afcbc98e38e``
     - no
   * - 1.5
     - ``signoff/saurashtra_sc.limits.toml``
     - ``106aca43ecf3d6b1b00a77b521a7a9533fa21375da101c7e84a51ca2ca1a9591``
     - yes
   * - 1.5
     - ``tb/saurashtra_sc_tb.sv patched by eco/monitor_bench.patch``
     - ``d2527367e4131e6093c9e47d32cb6b4386d5f03b2d89412879f8555631da9012``
     - no
   * - 1.5
     - ``tb/sc_model.sv patched by eco/monitor_bench.patch``
     - ``6919f6211a94599faf69da08c262cb7aeea1c0fe1f52511539aba93151dbfabc``
     - yes
   * - 1.6
     - ``tb/saurashtra_sc_tb.sv``
     - ``118f0c48e4ad74e698405f8c97c2137d8926c4401088744e100c8970cbd22754``
     - no
   * - 1.6
     - ``tb/sc_model.sv``
     - ``73cc2d5fdc0613a66c08ca648f6cb59ea569987aaf35620f009e4afcbc98e38e``
     - no
   * - 1.6
     - ``signoff/saurashtra_sc.limits.toml``
     - ``106aca43ecf3d6b1b00a77b521a7a9533fa21375da101c7e84a51ca2ca1a9591``
     - yes
   * - 1.6
     - ``tb/saurashtra_sc_tb.sv patched by eco/monitor_bench.patch``
     - ``65ffc98a11c3b1f42a7e9e4be2cf77727090028966af063e0662160b56a25739``
     - yes
   * - 1.6
     - ``tb/sc_model.sv patched by eco/monitor_bench.patch``
     - ``6919f6211a94599faf69da08c262cb7aeea1c0fe1f52511539aba93151dbfabc``
     - yes

Rebuild
-------

The release run's build folder was not kept, and this record did not give
each rail's static drop, the timing-view differences, the scan chain
lengths, the RTL check's random points or the reset synchronizers' clock
latency. ``release-2.0-rebuild`` built the release commit again to read
them: ``env -u MAKEFLAGS make release SIGNOFF_ARGS=--record
RELEASE_CORES=7`` in a clean clone of ``8054a1b``, from 12:05 to 13:08
(63 minutes) with nothing else running, exit 0. Both grades ended in
SIGNOFF PASS with 28 checks passed; ``lock`` found no locked copies beside
the clone's folder and was not applicable, where ``release-2.0`` passed it.
Every project and package check passed and failed on its bad input, and
``make rtl-checks`` passed.

The run rewrote ``runs/signoff.csv`` in its clone, and the file it wrote
equals the one that ``release-2.0`` wrote (``diff``, no difference): the
synthesized cells, cell area, power, setup and hold slack, timed and
excepted endpoints and wire length of both grades are the same to the
last digit. The figures below are read from this run and stand for the
release on that ground. The release run's package hashes were not kept,
so the packages are tied to it by these figures and not by file hashes.

.. list-table::
   :header-rows: 1

   * - Figure, read from ``release-2.0-rebuild``
     - 1.0 GHz
     - 1.2 GHz
   * - Static IR drop at SS on VDD, on VSS (sign-off's ``ir`` logs)
     - 1.56%, 1.87%
     - 1.44%, 1.53%
   * - Timing views against the block, largest difference at SS, TT, FF
       (``make handoff-check``)
     - 0.83, 0.33, 0.39 ps
     - 0.56, 0.33, 0.34 ps
   * - Scan chains on ``clk``, flops a chain (package chain list)
     - 963 (10 chains), 964 (5)
     - 963 (10 chains), 964 (5)
   * - Scan chain on ``reg_clk``
     - 81
     - 81
   * - RTL check points on random cycles (sign-off's ``rtl`` note)
     - 431 of 45,567: 378 stage P1 registers after the SECDED decode and
       53 SRAM write-data bits
     - 382 of 45,567, of the same kinds
   * - Synthesized netlist: flops, inverters, inverters on a flop's QN
     - 14,541, 11,697, 5,872
     - 14,541, 12,570, 5,981
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` in
       the SS view, lowest input slew
     - 129.1, 263.3 ps
     - 125.7, 279.7 ps

The inverter counts come from a short script run on the synthesized
netlists that counts INV cells and those whose input is a flop's QN; it is
not part of the project.

The reset synchronizers' clock latency was read on each grade's package
(``saurashtra_sc.v``, ``saurashtra_sc.spef``, ``saurashtra_sc_func.sdc``)
with the corner's reduced libraries and the macros' views, one corner a
session, in the layout tool's timer: the early and late arrival of the
clock at the first flop of each reset synchronizer. These sessions are not
a make target.

.. list-table::
   :header-rows: 1

   * - Clock pin of the first synchronizer flop, early / late arrival
     - SS
     - TT
     - FF
   * - ``u_reset_sync.sync_q[0]`` (``clk``), 1.0 GHz
     - 243.6 / 292.3 ps
     - 180.5 / 214.0 ps
     - 144.9 / 170.5 ps
   * - ``u_reset_sync.sync_q[0]`` (``clk``), 1.2 GHz
     - 252.2 / 297.9 ps
     - 185.9 / 217.6 ps
     - 148.7 / 173.1 ps
   * - ``u_bridge.u_reset_sync.sync_q[0]`` (``reg_clk``), 1.0 GHz
     - 58.4 / 71.2 ps
     - 42.6 / 51.6 ps
     - 33.9 / 40.4 ps
   * - ``u_bridge.u_reset_sync.sync_q[0]`` (``reg_clk``), 1.2 GHz
     - 64.9 / 79.9 ps
     - 47.5 / 57.7 ps
     - 37.8 / 45.4 ps

At SS in the product the path from ``rst_n`` to that flop takes 28.5 ps and
its setup 13.4 ps against the 1,000 ps bound. The views' setup arc of
``rst_n`` holds these less the early latency (about -188 ps rising and
-200 ps falling at the lowest slews), so a chip that reads the arc under
``set_max_delay -ignore_clock_latency`` is optimistic by the early
latency, 243.6 ps, and not by the views' ``min_clock_tree_path`` of
129.1 ps, which is the header bus entry stage's. The integration notes
gave that arc as the correction until this run; they now give the
latencies above.

Package files of this run (SHA-256, first 12 digits). The GDS carries its
write date, so its hash changes from one build to the next:

.. list-table::
   :header-rows: 1

   * - File
     - 1.0 GHz
     - 1.2 GHz
   * - ``saurashtra_sc.lef``
     - ``4f22cde18227``
     - ``4f22cde18227``
   * - ``saurashtra_sc.v``
     - ``df2af82866b1``
     - ``92d99ec9fa42``
   * - ``saurashtra_sc.spef``
     - ``90d6a60e57ee``
     - ``48c5a1efb690``
   * - ``saurashtra_sc_SS.lib``
     - ``eb100e7ef3e1``
     - ``38ce6a06c695``
   * - ``saurashtra_sc_TT.lib``
     - ``7113766759cb``
     - ``8caf87069126``
   * - ``saurashtra_sc_FF.lib``
     - ``d1a486cd52d5``
     - ``b5f47cd808bf``
   * - ``saurashtra_sc_func.sdc``
     - ``f00f6d7984d1``
     - ``43f00bfebe1d``
   * - ``saurashtra_sc_shift.sdc``
     - ``243ba8966726``
     - ``f7947825d9bd``

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan added
three cases (S1 to S3). Each row gives the failing case, its severity, the
fix that the specification now carries and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the bank taken from ``m[2:0]`` and the class in ``m[1:0]``, a
       class-0 storm from four ports on four pipes lands in two banks,
       which serve 1.75 of 4 updates a cycle. Over half the charges are
       dropped.
     - high
     - Bank ``m[2:0] ^ m[5:3] ^ m[8:6]``, entry ``m[9:3]``, in slices and
       banks alike.
     - ``storm``: single-class storm at four descriptors a cycle, no drop,
       charges equal to the model's
   * - 2
     - A link aggregate on one meter gives one merged update a cycle to a
       bank that serves seven in eight. Its queue fills in about 64 cycles,
       then one charge in eight is lost and the bank's other meters starve.
     - high
     - An update joins a waiting entry of its meter. Entry counts are 6 and
       20 bits, and an overflowing sum takes a new entry.
     - ``storm``: four pipes on one meter plus a second meter of the same
       bank, and two aggregates in one bank, sustained
   * - 3
     - A whole rate unit per refill is 7.8 Mb/s or 976,563 packets per
       second, so a 10,000 packet/s limit can't be set.
     - medium
     - Eight fraction bits per rate, added by a dither on the bit-reversed
       pass count.
     - ``refill``: fractional rate over 256 sweeps, credit equal to the
       model's
   * - 4
     - A lone event waits in a half-filled tail word in flops. The
       interrupt is high but a read returns empty, because the head is
       fetched only from the SRAM.
     - medium
     - Each event is written at once into its half word with the write
       mask. A write into the head word also updates the head copy.
     - ``events``: one event alone, read, interrupt falls, and an event
       written into the head word right after its prefetch
   * - 5
     - The reset sweep shares the write port with refills, and a meter
       access right after reset reads an unwritten word or is overwritten.
     - medium
     - Sweeper, queues and meter accesses start only when the sweep has
       ended (cycle 128).
     - ``reset_core``: meter write and read in the first cycle after a
       core reset, and one held across it
   * - 6
     - A register write moves a meter to another profile just before its
       refill. Stage P sends the old index and the refill clamps at the
       old burst.
     - medium
     - The profile index is bypassed into stage P1 like the word into C.
     - ``bypass``: profile change at each distance of one to four cycles
       before a refill of the same meter
   * - 7
     - A double error in the profile index or the credit sign bit is
       counted, then re-encoded, so the meter runs on a wrong profile or
       stays suppressed.
     - medium
     - An uncorrectable word with no bypassed value is replaced by the
       reset word and the operation's change is dropped. The meter is
       recorded.
     - ``ecc``: double-bit injection into the profile index and into the
       credit sign bit
   * - 8
     - A register port reset during a meter access that waits for the
       sweep ends while the acknowledge is still low. The bridge issues
       anew and takes the late acknowledge as its own.
     - medium
     - Every core access is bounded (136 cycles) and the register port
       reset's minimum length (64 ``reg_clk`` and 160 ``clk`` cycles)
       covers it.
     - ``reset_port``: register port reset in each cycle of a transfer,
       one of them waiting for the sweep, then a new access
   * - 9
     - The first cell estimate at 16 profiles can't reach 53,000 cells
       within 8 to 24 profiles.
     - low
     - Estimate redone (about 58,000 at 16 profiles). The first synthesis
       counts and ``PROFILES`` is set from it.
     - First synthesis, recorded in the run table
   * - 10
     - About 260 bus bits cross the bank row on M6, half its tracks there,
       while the plan had dense M6 straps over the macros.
     - low
     - M6 straps stay sparse over the bank row: the macro grid's M6
       straps stand every 5.4 um, about 12% of the M6 tracks there, and
       dense M5 with two M7 pairs carry the macro supply.
     - Global-route congestion of the bus band and the bank row, recorded
       in the run table; M6 at 58.5% of its capacity after global routing of
       the second pass, no overflow (second pass run record)
   * - 11
     - The 128:1 lookup and the profile trip were budgeted at half of what
       the SS Liberty gives.
     - low
     - Budgets corrected. The profile trip takes two stages (P1 out, P2
       back).
     - Placed timing at SS with scan flops and OCV, worst paths recorded
   * - S1
     - One charge can suppress both buckets at once (or one refill release
       both), but the event held one bucket and the bank buffer one event,
       so one change was lost.
     - medium
     - One event per operation, with a changed bit and a new-state bit for
       each bucket and a 17-bit time stamp.
     - ``events``: both buckets changed by one charge and by one refill
   * - S2
     - An enable write held across a core reset is served a few cycles
       after it, while the banks still initialize, and charges are lost.
     - medium
     - Metering is active only when the enable bit and the
       initialization flag are both set.
     - ``reset_core``: enable write held across a core reset, charges
       equal to the model's
   * - S3
     - An event written in the cycle that its word's prefetch read is
       issued is overwritten by the old word that the read returns, and an
       event 128 places old is read instead.
     - medium
     - From the prefetch read until the copy is loaded, writes to that word
       are merged into the returned data by half.
     - ``events``: arrival in the cycle the prefetch is issued and in the
       next one, just after the queue empties

Mutant survivors
----------------

Five draws of sign-off's mutants (the default and seeds 1 to 4) on the
release 1.1 RTL left twenty survivors. Each reachable one is now caught by
a check in a bench run. The others are proved unobservable by
``make mutant-proofs`` or argued in the README, since they need a state
that legal stimulus cannot reach. The run record of the five draws gives
every survivor with its place and change.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Draw, number
     - Mutant
     - Answered by
   * - 4, 1
     - Bank 3's uncorrectable flag stuck at 0
     - ``ecc``: a double flip in every bank, counted and recorded
   * - 3, 25
     - ECC_LAST_METER ignores bank 3
     - ``ecc``: ECC_LAST_METER after every flip and in every bank
   * - 4, 6
     - METER_PACKETS decode ignores address bit 7
     - ``registers``: every unlisted low-page address reads 0
   * - 1, 106
     - Bank 3's newest profile index ignores the operation one cycle older
     - ``registers``: a profile change 1 to 5 cycles before the meter's
       refill, in every bank
   * - 1, 97
     - Queue 6 loses its last entry in a cycle without a take
     - ``storm``: full queue in every bank, meters and drop counts against
       the model
   * - 0, 7
     - Bank 3's SECDED match of one column fires on a double-error
       syndrome
     - Proof ``decode_syndrome_bit1_double``: only the data of a
       double-error word changes, which the bank drops
   * - 1, 12; 3, 98
     - A register clock gate always enabled
     - Proofs ``config_counter_gates_on`` and ``counter_gate_on``
   * - 2, 94
     - Pipe 3's update count bit 0 stuck at 1
     - Unreachable: that count is the constant 1 (README)
   * - 2, 101; 2, 106
     - A pipeline valid bit without its reset
     - Unreachable: the specified reset of at least 32 cycles flushes
       them (README)
   * - 0, 18; 0, 20; 0, 106; 2, 91; 2, 98
     - Queue entry overflow and the latest-entry flags it clears
     - Unreachable: a slot holds at most 36 of the 64 packets that
       overflow needs (README)
   * - 0, 97; 4, 98
     - Register bridge start term
     - Unreachable for a host that holds its request until acknowledged
       (README)
   * - 3, 15
     - Event SRAM read clock inverted
     - Unreachable: two event reads are at least 16 core cycles apart
       (README)
   * - 4, 29
     - Queue take term ``slot_valid_q[0]`` stuck at 1
     - Unreachable: the bank takes only from a valid head (README)

Power and area recovery
-----------------------

Release 1.3 gates rarely loaded registers and the SRAM clocks, stores the
complement in 2,136 flops and repairs hold to smaller margins. Each risk
that this takes on, and what answers it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Risk
     - Answer
     - Checked by
   * - A clock gate's enable arrives after the gate's clock, which comes
       one or more levels above the flops' leaves, so a pulse is cut or a
       load lost
     - Every enable is timed by sign-off against the gate's propagated
       clock, in both modes at every corner. Slot gates take their enable
       from registers alone. The worst enable has 105.7 ps of setup slack
       at SS (a bank's R stage gate)
     - Sign-off ``slack``; ``make gate-report`` (release 1.3 record)
   * - A slot gate that misses a placement loses a queue entry (a mutant of
       the slot enable survived the locked system bench)
     - The enable covers every placement by construction (specification,
       Clocks, scan and floorplan)
     - ``make combine-check``: one to four fresh arrivals and joins on one
       to four pipes at every fill level of every queue;
       ``combine-check-bad`` fails on the survivor and on a slot gate that
       takes the next slot's valid bit, which the locked system bench
       catches too (``storm``)
   * - Gated registers clocked late against free ones, so hold and skew
       grow
     - The tree balances the gated branches: registers behind gates arrive
       within 7 ps of each other's group means at SS
     - Project clock report (skew, slew at every clock pin); sign-off hold
   * - A register that stores the complement breaks a reader, the scan
       patterns or equivalence
     - Names ending in ``_n`` hold the complement; the chains' inversions
       are counted from the netlist, and the scan chain list gives the
       flop names
     - ``make polarity-proofs`` (register by register, either polarity);
       sign-off ``equiv`` and ``rtl``; scan shift through every chain
   * - Hold repaired to 12, 5 and 5 ps in place of 20 ps leaves a path
       short at sign-off
     - Margins from the measured gap of each step's estimate against
       sign-off (layout growth record); the ECO repairs on extracted wires
     - Sign-off ``slack`` (hold at SS and FF in both modes)
   * - ``hdr_in`` kept out of the hold repairs on estimated wires
     - The entry register's trunk has a driver of its own, so the stage
       stays ahead of the mean; the ECO may still repair these nets
     - Sign-off hold of the ``hdr_in`` ports (``make bus-figures``)
   * - An SRAM port gate changes what the macro reads or writes
     - The gate stops only edges of a port that is not enabled, which the
       macro ignores
     - System bench, every bank; gate simulation of both netlists
   * - A repair, the tree, the hold repair or the ECO resizes, moves,
       buffers or removes a spare, or hangs a functional pin on a spare's
       tie
     - Spare gates, ties and tie nets are ``dont_touch``; the spare flops'
       clocks are tied, so no step edits them (specification, Spare cells)
     - ``make check-spares`` on the final layout in ``make signoff`` and on
       the placement in CI; ``check-spares-bad`` (one spare removed, one
       spare's output connected)
   * - A spare flop lands on a scan chain, or the chain count or the audit
       counts it as a loose register
     - Spare flops keep SI and SE tied and QN open; the scan trace and the
       floorplan check leave ``spare_*`` flops out of the chain count; all
       spares are approved RVT cells
     - Spare check (chain and clock items); scan shift through every chain;
       ``make audit``
   * - The smaller outline crowds the bus band or the routing
     - The band keeps its width; the bus pins step 0.143 um over 305 rows;
       the congestion map is read at global route before detailed routing
     - Floorplan check (bus bands); global route overflow by layer and
       region (outline and spares run record); router violations and
       sign-off ``routing``; ``make bus-figures``
   * - Clock pins end within a few picoseconds of the 60 ps limit at SS
     - ICGx2 on branch-driving gates, tree aimed at 50 ps, the entry stage's
       own root, ECO mark 54 ps (specification, Clock transition)
     - Project clock report at SS, TT and FF in both modes, with the ten
       slowest pins (release 1.4 record)

Monitor mode in metal
---------------------

Release 1.5's plan (specification, Monitor mode and Monitor change in
metal) was reviewed before the RTL patch by a reviewer who had no part in
it and had only the requirements and the plan. Each row gives the failing
case, its severity, the answer and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The hold term ``OAI21(wsel | rst, QN, NAND2(wsel, wdata))`` gives 1
       with ``rst``, ``wsel`` and ``wdata`` all 1, where the RTL gives 0,
       and a register-by-register proof would see ``wsel`` and ``rst`` as
       free
     - high
     - ``wsel`` is the decode of a CONTROL write, which release 1.4 gates
       with the reset synchronizer's output, so the case cannot arise. The
       plan now names the net, and one bit in each register cluster uses
       the form with the reset outermost, ``NOR2(rst, AOI21(...))``
     - Sign-off ``equiv`` and ``rtl``; bench: core reset in the decode
       cycle of a CONTROL write
   * - M2
     - A CONTROL read decoded in a reset cycle returns MONITOR
     - high
     - The read decode is gated by the reset as well, and the read-back
       now changes a term of the read multiplexer only while CONTROL is
       selected
     - Sign-off ``equiv`` and ``rtl``
   * - M3
     - Nets the equations assume may not exist, and a forward gate may
       feed more than its ``forward_q``
     - medium
     - The patch table names every release 1.4 net and its signal, the
       patch stops on a missing instance, pin or master, and each edited
       forward gate drives only its ``forward_q``
     - Patch stage; sign-off ``equiv``
   * - M4
     - New clock pins and wire raise the leaf's slew at SS past 55 ps
     - high
     - Leaves read at SS before the clusters were chosen. With flops 15 to
       20 um from their leaf, leaf 3 read 56.8 ps, so the flops moved
       beside sinks of their leaves
     - Project clock report at SS, TT and FF, both modes
   * - M5
     - A flop's QN running 80 um north exceeds the slew limit
     - medium
     - A BUFx2, or an XOR2x2 with its other input on the tie-low, drives
       each bit north; QN stays local
     - Sign-off ``electrical``; patch path report (slew at each used
       spare's output)
   * - M6
     - Old wires stay on pins that change nets and short the old net to
       the new driver
     - high
     - Every net that loses a pin loses its wires and is routed again
     - Sign-off ``routing``; router's DRC report of the patch session
   * - M7
     - Nets that gain a pin, the clock leaves among them, are rerouted
       whole and shift every sink's latency
     - high
     - Such nets keep their wires, and detailed routing adds only the
       branches
     - Net comparison (old segments kept on every grown net); clock report;
       sign-off ``frozen``
   * - M8
     - The spare check fails on the used spares, and the map does not say
       which are used
     - medium
     - The check reads the patch table: used spares are held to their
       table connections, the rest to the old rules, and the map gives each
       spare's role
     - ``make check-spares`` with its bad inputs
   * - M9
     - The chain map and shift test are not specified, and each splice
       flips the inversion downstream
     - medium
     - Splices between flops joined directly, listed with their chain; the
       shift check traces the chains of the final netlist afresh
     - ``make scan-shift`` on the final netlist; the package's chain map
   * - M10
     - The clusters' places belong to one placement, and a rebuilt base
       may differ from release 1.4
     - medium
     - The rebuilt base's DEF, netlist, parasitics and GDS (dates zeroed)
       are compared with release 1.4's hashes before the patch, and the
       patch checks each instance's master
     - ``make base-hashes`` and its bad input
   * - M11
     - The active flag's path to ``forward_q`` detours through the
       decision stage's cluster with no budget
     - low
     - Slack read on the patched layout
     - Patch path report; sign-off ``slack``
   * - M12
     - Writing the change into release 1.4's results mixes the releases
     - low
     - The change has its own results folder and flow variant
     - Makefile (``monitor`` variant)

The change takes on these risks, each answered and checked in the
release 1.5 run:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Risk
     - Answer
     - Checked by
   * - MONITOR at mode changes and resets: a write landing in a
       descriptor's decision, metering turned on or off, a core reset or a
       port reset alone
     - Read in cycle t+2 with the active flag; cleared by the core reset
       only; no effect while metering is inactive (specification, Monitor
       mode)
     - Patched bench: writes at t to t+4, both resets, metering inactive;
       ``make monitor-bench-bad``
   * - The patch is not the RTL
     - The table names the RTL signal of every net; the layout is proved
       against the patched RTL and against the grafted synthesis
     - Sign-off ``rtl`` and ``equiv``; gate simulation of both netlists
   * - A clock leaf slows past the mark with the new pins
     - Each MONITOR flop stands beside sinks of its leaf; the leaves'
       enable covers every CONTROL write and every reset cycle
     - Project clock report at every corner in both modes (53.2 ps worst at
       SS, leaf 0 52.7 ps)
   * - A rewired scan chain breaks or loses its inversion count
     - Splices between flops joined directly; the chain map is traced
       afresh from the final netlist
     - ``make scan-shift`` and its bad input; package chain list
   * - Hold on the patch's nets, with no cell to add
     - Flops on the same leaves as their neighbours; long runs north are
       driven from the cluster
     - ``make patch-paths`` (+50.1 ps worst at FF); sign-off ``slack``
   * - Wires outside the patch move
     - Every other net is special in the routing session, and their
       entries are compared with release 1.4's
     - ``make monitor-nets``, ``make monitor-power-nets`` and their bad
       inputs; sign-off ``frozen`` (65 nets rerouted, all patch nets)
   * - The used spares are wired wrongly or the rest lose their ties
     - The spare check holds used spares to the table and the rest to
       their ties, and the map gives each spare's role
     - ``make check-spares`` with ``SPARE_USED`` and its four bad inputs

Speed grade plan
----------------

The plan of a second speed grade, the core clock at 1.2 GHz (0.833 ns)
with ``reg_clk`` still at 4.0 ns, was read against the requirements, the
release 1.5 RTL, bench, constraints and records by a reviewer with no part
in it. Two of its findings are answered by release 1.6, which changes the
bench and the model only; the rest belong to the speed grade itself.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S2
     - The bench predicts the register port with ``reg_clk`` at exactly
       four core cycles and one phase. At 0.833 and 1.25 ns the timed
       tests of ``registers``, ``refill``, ``bypass`` and ``storm`` stop on
       accesses that land at the wrong distance or never come near a
       refill, a core reset of 32 ``clk`` cycles lasts 26.7 ns, under
       eight ``reg_clk`` cycles, and the asynchronous crossing has been
       simulated at one phase only.
     - high
     - Release 1.6: clock edges from a start phase and an optional drift,
       the decode cycle predicted for every timed access, resets at the
       longer of their two minimum lengths, the register port checked by
       transaction against the window of the specification (Register
       access, Port timing) beside the cycle-exact comparison, and every
       timed test counting the distances it hits.
     - ``make bench-matrix``: the twelve runs of the base and the patched
       bench at 1.0 ns (three phases and a drift), 0.833 ns (three
       phases), 1.25 ns (two phases) and 0.9 ns with drift;
       ``make bench-bad``; ``make check-counts``
   * - S5
     - The plan asked the mutant draw to cover the MONITOR logic, but the
       draw comes from the RTL's own text, so only another seed or
       reworded RTL could steer it.
     - low
     - The draw is left as it is. The mutants record states whether the
       default draw reaches MONITOR, and the four faulty copies of the
       patched RTL stay as the test of that logic.
     - Sign-off ``mutants`` of ``signoff/saurashtra_sc_monitor.toml``;
       ``make monitor-bench-bad``

The bench change takes on these risks:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Risk
     - Answer
     - Checked by
   * - A check is lost in the rewrite
     - Every condition that ends in a failure is counted each time it is
       evaluated, in the release 1.5 bench and in the new one, and each
       run's count is compared
     - ``make check-counts`` and its bad input
   * - A timed test no longer hits its distance at another ratio
     - Each timed access is placed from the clock edges of its own launch,
       the distance it landed at is counted, and a distance never hit
       fails the run
     - Distance table of every run; ``make bench-bad`` (a bench that counts
       the edges once)
   * - A phase between the clocks that no run reaches
     - Three start phases at the ratio of four and at 0.833 ns, two at
       1.25 ns, and two runs whose ``reg_clk`` drifts through every phase
     - ``make bench-matrix``; ``make bench-bad`` (a late acknowledge drop
       that only 1.25 ns shows)
   * - A window hides a latency that moved by one cycle
     - The cycle-exact comparison of ``reg_ack``, ``reg_rdata`` and
       ``event_irq`` with the model stays on in every run, the window
       check beside it
     - ``make bench-bad`` (``reg_ack`` one cycle late, with the exact
       comparison off)

Release 2.0
-----------

Release 2.0 merges MONITOR into the RTL, lays the 1.0 GHz product out
anew and adds the 1.2 GHz speed grade on the product's outline. Before the
first RTL change, a reviewer with no part in the plan read the
requirements, the release plan and the speed grade's first table of worst
paths by unit at placement. Its findings (R1 to R15), the points that
the reading of release 1.6 left open (R16 to R25) and a fault found in
development (R26) are answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bench and the specification fix the cycle of every path that
       fails at placement, so a speed change that moves a stage fails the
       locked bench, and about 230 um2 is left for such changes on the
       product's outline.
     - high
     - Only changes that keep every cycle: the initialization copy in the
       register block (R2). The flow closes the rest.
     - ``make rtl-checks`` (bench matrix, bad inputs); sign-off ``design``
       and ``bench`` of both configurations
   * - R2
     - The worst queue-join path (-273.5 ps at placement, 18 levels) and
       the worst stage A and R path start at one bank's initialization
       flag and cross the die through the eight banks' AND and ``active``.
     - high
     - ``active`` comes from a copy of the initialization counter in the
       register block, in the same cycle. Queue joins then read -153.8 ps
       at placement, from ``u_regs.pending``.
     - Placement tables before and after (speed grade run record);
       sign-off ``design``, ``bench``, ``equiv``, ``rtl`` of both grades
   * - R3
     - The core reset synchronizer's two stages stood 100 um apart on
       different clock leaves, which takes resolution time, and no MTBF
       is stated for 1.2 GHz.
     - high
     - The layout places every synchronizer's later stage beside its
       first (``flow/sync_pairs.tcl``). No MTBF figure is given: the kit
       has no characterized resolution constant, and none was simulated.
     - Synchronizer stage distances in the final DEFs (release record).
       MTBF: open
   * - R4
     - CI never reads the speed grade's constraints, and its clk scan
       budget of 333 ps is under 40% of 833 ps.
     - high
     - The budget is 334 ps, the design file names the grade's SDC, and CI
       runs the grade's early sign-off on its synthesized netlist.
     - ``make ci-early-1200`` (constrained, exceptions, sdc pass)
   * - R5
     - Statements in the specification, interface and integration notes
       give the 1.0 ns figures only (meter access length, pipe budgets,
       reset bound, scan budget, clock transition, rates per second, time
       stamp wrap).
     - high
     - Both grades are given in each place.
     - Specification (Profiles, Port timing, Event format); interface
       note; integration notes (Speed grades)
   * - R6
     - The placement table gives no cause and no skew.
     - medium
     - Placement tables are read with ideal clocks, where skew is zero by
       definition. The routed tables at SS give skew and the limit of each
       worst path.
     - ``make worst-paths`` of both grades (release record)
   * - R7
     - The speed grade's macros were placed from its own netlist's unit
       shares, so the row or pitch could move.
     - medium
     - The speed grade reads the macro places from the product's floorplan
       DEF.
     - ``make check-floorplan GRADE=1200`` (die and rows equal to the
       product's); floorplan logs
   * - R8
     - SRAM paths at SS rest on a typical-only view, and at 0.833 ns their
       margin is within its error.
     - medium
     - The views stay typical-only with the SDC's 10% derate. Paths
       through the macros are marked as estimates.
     - Sign-off ``slack`` note; open
   * - R9
     - Coverage, mutants, faults and gate simulation had never run at
       0.833 ns.
     - medium
     - The speed grade's configuration runs all of them.
     - Sign-off ``coverage``, ``mutants``, ``faults``, ``gatesim`` of
       ``signoff/saurashtra_sc_1200.toml``
   * - R10
     - Port budgets and port skew are tighter at 0.833 ns.
     - medium
     - No change to the budgets.
     - Sign-off ``clocks`` and ``slack`` of the speed grade;
       ``make bus-figures GRADE=1200``
   * - R11
     - Hold margins and the SLVT share were set on another layout.
     - medium
     - Margins kept; the SLVT share is audited on every netlist.
     - ``make audit`` of both grades; sign-off ``slack`` at FF
   * - R12
     - Nothing holds the two grades' abstracts to one geometry, and their
       timing views carry the same library names.
     - medium
     - The integration notes tell the chip to take every file from its
       grade's package.
     - Release record compares the two LEFs
   * - R13
     - ``make release`` could race on the product's floorplan stamp and
       runs two layouts at once.
     - medium
     - The speed grade does not remake the product's floorplan inside
       ``make release`` (``OUTLINE_BUILT``).
     - ``make release`` from a clean checkout
   * - R14
     - The 0.833 ns bench points fall within 33 ps of one another modulo
       T/5, and ``reset_port`` counts its port reset sweep in core cycles.
     - low
     - Left as they are; the bench is locked.
     - Open (README weaknesses)
   * - R15
     - Power and drop at 1.2 GHz.
     - low
     - Measured for each grade.
     - Sign-off ``power`` and ``ir`` of both grades
   * - R16
     - The register port window assumes the clock edges never meet, and a
       synchronizer that resolves late is stated, not simulated.
       ``reset_port`` counts its port reset delays in core cycles.
     - low
     - Left as they are; the bench is locked for this release.
     - Open (README weaknesses)
   * - R17
     - Mutant 105 of the MONITOR configuration (a queue slot's clock
       enable stuck at 1) survived in release 1.5's run and was proved
       equivalent in release 1.6's, on the same RTL.
     - low
     - Sign-off runs each mutant's proof under a 20 s CPU limit. In
       release 1.5's run both proof logs of mutant 105 are empty, so the
       proof was cut off before it printed; in release 1.6's run the same
       proof ended in 15.4 s and its strict form in 10.5 s. The verdict
       rests on a proof that runs close to its limit.
     - Proof logs of both runs (``mutants/proofs/proof105.log`` and
       ``spread105.log``); this release's ``mutants`` record
   * - R18
     - Release 1.6's record found ``workload`` passing at 0.833 ns on
       release 1.5's bench, against the report that it stopped.
     - note
     - Nothing to do.
     - Release 1.6 record
   * - R19
     - ``tools/monitor.mk`` expanded ``$(MONITOR_DESIGN)`` before the
       Makefile defined it.
     - low
     - The file leaves with the metal change.
     - Removed
   * - R20
     - Release 1.5's ``equiv`` ran against release 1.4's synthesis with
       twelve registers' cones grafted from the patched copy.
     - medium
     - Both grades are synthesized whole from the merged RTL, and
       sign-off compares each layout with its own synthesis and the RTL.
     - Sign-off ``equiv`` and ``rtl`` of both configurations
   * - R21
     - The patch routing of release 1.5 added 13 stock-rule markers
       (M4.S.5, V5.M6.AUX.2).
     - low
     - The patch routing is gone. Both grades are routed whole.
     - Sign-off ``drc`` of both configurations; the stock deck's markers
       of the new layouts in the release record
   * - R22
     - The mutant draw placed no mutant in the MONITOR logic.
     - low
     - The draw is the sign-off command's own. The four faulty MONITOR
       copies are now sign-off faults of both configurations.
     - Sign-off ``faults``; ``make monitor-bad``; the mutants record
       says whether the default draw reaches MONITOR
   * - R23
     - ``hdr_in`` took 573 hold buffers in release 1.4, and 311 (product)
       and 543 (speed grade) on the merged RTL.
     - medium
     - The entry branch starts at the clock port, four buffers deep, so
       that the entry stage leads the mean arrival by about 57 ps at FF
       (specification, Header bus).
     - ``make bus-figures`` and ``make cell-account`` of both grades
       (hold buffers on the bus, at most 58)
   * - R24
     - The bank queues' capture clocks stood 50 to 66 ps early behind the
       slot gates in release 1.4, which is a clock tree fault at 0.833 ns.
     - high
     - Gates are sized before the tree, and each gated branch is trimmed
       to the ungated registers' mean arrival at SS.
     - ``make gate-report`` and ``make worst-paths`` of both grades;
       clock tree development runs
   * - R25
     - Global routing overflows in and below banks 3 and 4 before
       detailed routing absorbs it.
     - medium
     - Cause named (pipelines of banks 3 and 4 pulled behind their
       macros, M6 the only horizontal layer over them, M4 tracks taken
       at the M5 strap columns). Five attempts, none at zero without
       breaking another target; open.
     - Speed grade development record (Global routing overflow);
       global routing logs of both grades
   * - R26
     - The scan restitch after the tree moved a buffer on a functional
       net to the chain's new last flop, and the first layout of the
       merged RTL failed equivalence.
     - high
     - The restitch moves the output gate's own pin.
     - Sign-off ``equiv``, ``rtl`` and ``gatesim`` of both grades; the
       project's equivalence on both final netlists

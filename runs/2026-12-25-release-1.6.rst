Release 1.6: a bench for any clock ratio
========================================

Release 1.6 changes the testbench and the model only. They now judge the
block at any core period from 0.8 to 1.25 ns with ``reg_clk`` at 4.0 ns,
from any start phase between the clocks and with ``reg_clk`` drifting,
check the register port by transaction against the window of the
specification (Register access, Port timing), place every timed access
from the clock edges of its own launch and count the distances it hits,
and hold each reset for the longer of its two minimum lengths. The RTL,
the flow, the layouts and both sign-off configurations are release 1.5's,
and at 1.0 ns the bench drives exactly release 1.5's stimulus. The
development runs are in the bench run record.

Runs named here:

* ``release-1.5``: commit ``70f9e69`` cloned afresh, ``make signoff-monitor
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (release 1.5 record);
* ``release-1.4``: commit ``46a0bff`` cloned afresh, ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (release 1.4 record);
* ``release-1.6``: commit ``732cc52`` cloned afresh, ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (60 minutes) and then, in the same
  checkout, ``make signoff-monitor SIGNOFF_ARGS=--record SIGNOFF_CORES=8``
  (57 minutes);
* ``release-1.6-trial``: commit ``8306d11`` cloned afresh, the same
  commands, stopped in ``make signoff-monitor``;
* ``release-1.6-second``: commit ``546661a`` cloned afresh, the same
  commands, stopped in ``make signoff-monitor``;
* ``ci-1.6``: commit ``7925456`` (``732cc52`` and a run record) cloned
  afresh, ``.ci/run`` with an empty ``HOME``.

Result
------

``make signoff`` in ``release-1.6`` rebuilt the base, found it equal to
release 1.4's hash list and ended in SIGNOFF PASS::

   PASS 6_final.def: sha256 f49ea1c6... (raw)
   PASS 6_final.gds: sha256 18a4c83c... (gds-dates-zeroed)
   base hashes: PASS
   SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build/handoff/MANIFEST.txt: 23 files, 732cc525dd66, SIGNOFF PASS saurashtra_sc: 28 passed; ...

``make signoff-monitor`` in the same checkout compared the base with the
hash list again, made the change and ended in SIGNOFF PASS for the
change's configuration::

   base hashes: PASS
   SIGNOFF PASS saurashtra_sc-monitor: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   build/handoff_monitor/MANIFEST.txt: 25 files, 732cc525dd66, SIGNOFF PASS saurashtra_sc-monitor: 29 passed; ...

``frozen``, ``equiv``, ``rtl`` and ``goals`` passed as in release 1.5.
The record wrote the same figures as before, so ``runs/signoff.csv`` did
not change.

Both pending lists are empty. Every project and package check in the two
targets passed and failed on its bad input, the bus figures, the mutant
and polarity proofs, the cell and power accounts and the gate report among
them, now in ``make signoff-monitor`` as well. The new bench checks in
the same run::

   bench matrix (base): 120 runs, 0 failed, 104 s on 5 jobs, 515 s of runs
   ack_late: +test=registers +port_exact=0 +period_ns=1.0 +phase_ns=2.3 failed as it must
     reg_ack of the write of 001 at reg_clk edge 8685, outside its window 8684 to 8684
   no_recalibration: +test=bypass +period_ns=0.833 +phase_ns=0.3 failed as it must
     bypass write: distance 7 never hit
   ack_drop_late: the twelve runs at 1.0 ns pass; +test=registers at 1.25 ns, phases 2.2 and 0.3, failed as it must
   FAIL ...saurashtra_sc_tb.sv:686: fail( is not under a condition that can be counted   (bad input of the counter)
   bench matrix (patched): 120 runs, 0 failed, 96 s on 5 jobs, 476 s of runs
   bad RTL monitor_read_late: registers failed as it must   (and the three other faulty copies)
   hdr_polarity (sc_hdr_pass): equivalent as expected       (polarity proofs on the patched RTL, with the rest)

``ci-1.6`` ended with ``ci: 10 passed, 0 failed`` in 27 minutes, the
bench matrix at five clock points off the ratio of four for both benches
and the bad bench inputs among them.

``release-1.6-trial`` ran the first version of the bench. Its ``make
signoff`` ended in SIGNOFF PASS (28 passed), but the bench started
``reg_clk`` half a period earlier than release 1.5's and drove other
stimulus, so sign-off's power on the unchanged layout read 61.35 mW
against 59.09 mW, and the run was stopped. ``release-1.6-second`` ran the
bench with the stimulus put back. Its ``make signoff`` ended in SIGNOFF
PASS, and its power read 59.09 mW, but the bench took 38.5 s of simulator
time, 1.5 s under sign-off's 40 s, so the run was stopped and the bench's
edge count made closed-form (bench run record).

Before and after
----------------

Figures are from ``release-1.5`` and ``release-1.6``, and from
``make check-counts`` and ``make bench-matrix`` of ``release-1.6``:

=====================================  ====================  ======================
figure                                 release-1.5           release-1.6
=====================================  ====================  ======================
clock points of the bench              1.0 ns at one phase   ten points: 1.0 ns at
                                                             phases 2.3, 1.1, 2.7 ns
                                                             and with 100 ppm drift;
                                                             0.833 ns at 0.3, 1.45,
                                                             3.1 ns; 1.25 ns at 0.3,
                                                             2.2 ns; 0.9 ns with
                                                             150 ppm
runs per bench                         12                    12 at each point, 120
sign-off runs (``design.json``)        12 at 1.0 ns          12 at 1.0 ns, the same
                                                             stimulus
checks per run, base, 1.0 ns           2,951,280 in all      3,388,851 in all
                                       (table below)         (table below)
checks per run, patched, 1.0 ns        3,089,945 in all      3,555,770 in all
register port                          cycle-exact           cycle-exact and by
                                                             transaction, within the
                                                             window
timed tests                            one calibration,      placed per access,
                                       ratio four only       distances counted
resets                                 32 clk, 64 reg_clk    the longer of both
                                       cycles                minimums (40 clk at
                                                             0.8 ns)
coverage lines, branches, base         100%, 98.1%           100%, 98.1%
                                       (release 1.4)
coverage lines, branches, patched      100%, 98.1%           100%, 98.1%
mutants all, control, base             28/30, 17/20          28/30, 17/20
                                       (release 1.4)
mutants all, control, patched          28/30, 16/20          28/30, 17/20
gate simulation, both netlists         pass                  pass (base);
                                                             pass (patched)
RTL simulation of the bench (s)        28.3 base (1.4),      26.4 base,
                                       24.9 patched          25.6 patched
bench matrix, base (s of runs)         none                  515 (104 on 5 jobs)
bench matrix, patched (s of runs)      none                  476 (96 on 5 jobs)
power on the workload at SS (mW)       59.09                 59.09 base,
                                                             59.09 patched
whole run (min)                        64 (monitor target)   60 + 57
=====================================  ====================  ======================

Every timing, clock, supply, size and layout figure of both configurations
equals release 1.5's run, as the layouts are the same files (``make
base-hashes``, ``frozen``).

Checks per run
~~~~~~~~~~~~~~

Each condition that ends in a failure is counted each time it is
evaluated (``make check-counts``), in release 1.5's bench and in release
1.6's, on the same RTL at 1.0 ns:

==================  ===============  ===============  ==============  ==============
run                 base, 1.5        base, 1.6        patched, 1.5    patched, 1.6
==================  ===============  ===============  ==============  ==============
workload            86,300           100,245          86,300          100,245
refill              1,038,143        1,181,791        1,038,143       1,181,791
storm               288,960          332,907          360,829         414,480
registers           232,469          269,840          247,161         295,276
ecc                 252,835          292,194          252,835         292,194
events              89,858           104,015          89,858          104,015
bypass              107,282          125,283          107,282         125,283
reset_core          134,996          155,126          140,546         161,518
reset_port          204,482          233,512          219,687         250,767
reset_both          158,081          180,438          158,081         180,438
random, seed 1      183,071          211,501          198,670         229,538
random, seed 2      174,803          201,999          190,553         220,225
==================  ===============  ===============  ==============  ==============

Every run gains the transaction checks on each ``reg_clk`` edge and
transfer. The checks outside the clocked blocks are release 1.5's in
number, but for the placement guard of the timed accesses, counted on
each edge they wait (refill +21, registers +110, bypass +1,854), and in the
patched bench the planned MONITOR writes of ``registers`` (+2,612) and one
wait fewer per comparison pass of ``storm`` (-5). No check was taken out;
the patched bench's check that the MONITOR writes fell among the
descriptors became the stronger check that each decodes in its planned
cycle. The bench run record gives each run's split.

Mutants
~~~~~~~

The default draw on the base left release 1.4's five survivors (20 and
21 in the combining stage's latest flags, 98 the bridge's start term, 108
and 110 in the combining stage's packet sum and slot enable), with 6, 100
and 105 proved equivalent and 111 and 112 set aside, as in release 1.4's
run. The draw on the patched copy left the same five survivors, with the same proved and set-aside mutants; in release 1.5's run of that configuration mutant 105 survived (16 of 20 caught), and here it was proved equivalent. No mutant of either draw lies in the MONITOR
logic (``u_regs.monitor``, its CONTROL read-back and the forward term of
``u_decide``), since the draw comes from the RTL's text; the four faulty
copies of the patched RTL, which ``make monitor-bench-bad`` runs, stay the
test of that logic (speed grade review, S5).

Open
----

* The window assumes that the clock edges never meet; the bench keeps
  them 5 ps apart, and no run models a synchronizer that resolves late.
* The port reset sweeps of ``reset_port`` count their delays in core
  cycles, as before.
* The weaknesses of releases 1.4 and 1.5 listed in the README stay.

Release 1.2: a bench that catches every reachable survivor
==========================================================

Release 1.2 changes the bench, not the design. Five draws of sign-off's
mutants check left twenty survivors on the release 1.1 RTL. The five that
legal stimulus can reach are now caught by checks in the ``ecc``,
``registers`` and ``storm`` runs, three more are proved unobservable by
``make mutant-proofs``, and the rest are argued (mutant survivors run
record). ``make signoff`` now also runs the mutant proofs and the cell
account (cell account run record). RTL, constraints and flow are those of
release 1.1.

Runs named here:

* ``release-1.1``: commit ``ffc7276`` cloned afresh, ``make signoff
  SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` (release 1.1 run record);
* ``release-1.2``: commit ``5a1d0df`` cloned afresh, the same command,
  78 minutes, with a CI trial running beside it for its first 22;
* ``ci-1.2``: commit ``5a1d0df`` cloned afresh, ``.ci/run`` with an empty
  ``HOME``, 22 minutes.

Result
------

``release-1.2`` ended in SIGNOFF PASS::

   SIGNOFF PASS saurashtra_sc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every package check and project check passed and failed on its bad input
as before, the mutant proofs ended as listed and the target exited 0::

   decode_syndrome_bit1_double (sc_secded_decode): equivalent as expected
   config_counter_gates_on (sc_regs): equivalent as expected
   counter_gate_on (sc_regs): equivalent as expected
   uncorrectable_stuck0 (sc_bank): different as expected
   last_meter_bank3 (sc_regs): different as expected
   build/handoff/MANIFEST.txt: 22 files, 5a1d0df9ddf1, SIGNOFF PASS saurashtra_sc: 28 passed; ...

``ci-1.2`` ended with ``ci: 8 passed, 0 failed``.

The layout did not change
-------------------------

With the RTL and flow unchanged, the build from a clean checkout
reproduced release 1.1's layout. The synthesized netlist, the final
netlist, DEF and SPEF are byte for byte those of ``release-1.1``, and the
GDS differs only in the dates of its library and cell headers (the
records compared with those dates left out are equal). The layout picture
drawn from the new run is the committed one, pixel for pixel. The
sign-off run wrote the same 16 figures to ``runs/signoff.csv``, so the
file is unchanged, and every figure of ``report.json`` equals that of
``release-1.1`` but one:

==========================  ===========  ===========
figure                      release-1.1  release-1.2
==========================  ===========  ===========
setup slack, SS             +36.6 ps     +36.6 ps
hold slack, FF              +14.2 ps     +14.2 ps
placed cells                84,596       84,596
power                       99.55 mW     99.55 mW
static drop                 1.57%        1.57%
lines, branches             100, 98.6%   100, 98.6%
mutants, all and control    27/30 18/20  27/30 18/20
RTL simulation time         22.8 s       17.2 s
==========================  ===========  ===========

The default draw keeps its five survivors, none of them reachable (the
survivors record answers each). The bench's twelve runs took 17.2 s
together in Verilator, against sign-off's 40 s. The checks added about
0.9 s, and the rest of the difference is the load on the machine. The
header bus figures and the project's clock report are those of release
1.1.

A correction to release 1.1
---------------------------

The release 1.1 record and README gave 1,791 hold buffers from the clock
tree step and 7 from the ECO. The cell account found 2,146 in the final
netlist: the repair after global routing added 348 (its log reads
``Inserted 348 hold buffers``), which the record left out. The same holds
for release 1.2.

What was not done
-----------------

* No proof covers the twelve argued survivors. Module-level proofs of the
  bank and the combining stage ran out of their ten-minute budget.
* The cell account is a measurement. Nothing in RTL, constraints or flow
  was changed for it.

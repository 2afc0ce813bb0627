Polarity proofs of the QN-only registers
========================================

The reduced library has only flops with a QN output, so the registers
below now store the complement of their value and are read through QN
without an inverter. Their names end in ``_n``. The logic around them is
meant to be unchanged, and this record gives the proofs.

===============  ===========================================  ==========
module           register                                     bits
===============  ===========================================  ==========
``sc_hdr_pass``  ``exit_q_n``                                 576
``sc_decide``    ``lookup_length_n``                          56
``sc_bank``      ``p1_word_n``, ``c_pre_word_n``              57 each
``sc_bank``      ``p1_payload_n``                             26
``sc_bank``      ``c_byte_burst_n``                           24
``sc_bank``      ``c_packet_burst_n``                         20
``sc_bank``      ``p1_single_error_n``, ``c_access_n``,       1 each
                 ``c_single_error_n``, ``c_double_error_n``
===============  ===========================================  ==========

That is 188 bits in each of the eight banks.

The RTL is the working tree on ``bf177d3`` with the polarity change, and
every figure below comes from ``make polarity-proofs`` with
``BUILD=/var/cache/h4/build`` on four threads, unless another folder is
named.

Method
------

Each case in ``tests/cases/polarity`` is a patch that turns the new RTL
back into the old one. The equivalence tool compares the patched module,
synthesized, with a reference of the unpatched module. The patched side
keeps every register under its RTL name and stored polarity, as the block
synthesis does. Registers are paired one to one, and a pair may hold
complementary values. ``scan_en`` is held at 0 and a module with a reset
starts from one cycle of ``rst``. The job settings are in Tools, Polarity
proofs.

Library clock gates are read as the enables of the flops behind them.
This is sound here because both versions hold the same gates with the
same enables, so a gate that became an enable on the common clock changes
both sides alike. In ``sc_decide`` the new gate on the suppression flops
is compared as well (below).

* ``hdr_polarity`` and ``bank_polarity`` are the whole change of their
  module. The ``sc_bank`` patch is the two polarity patches of the bank
  reversed, so the old side keeps release 1.3's ``scan_en`` connection to the
  SRAM wrapper.
* ``decide_polarity`` reverses only ``lookup_length_n``, with registers
  paired.
* ``decide_polarity_gate`` also takes out the clock gate of the
  suppression flops, which gives the RTL of ``bf177d3`` with one unused
  ``scan_en`` input. A gate cell has no partner once it is gone, so this
  case runs with registers free from the reset.

Results
-------

======================  ============  ========  ==========  ==========================  ========
case                    module        pairing   expected    result                      run time
======================  ============  ========  ==========  ==========================  ========
hdr_polarity            sc_hdr_pass   paired    equivalent  equivalent (exit 0)         1 s
decide_polarity         sc_decide     paired    equivalent  equivalent (exit 0)         11 s
decide_polarity_gate    sc_decide     free      equivalent  equivalent (exit 0)         7 s
bank_polarity           sc_bank       paired    equivalent  equivalent (exit 0)         16 s
hdr_output_plain        sc_hdr_pass   paired    different   not equivalent (exit 1)     23 s
decide_charge_plain     sc_decide     paired    different   not equivalent (exit 1)     84 s
decide_gate_no_reset    sc_decide     free      different   not equivalent (exit 1)     15 s
bank_burst_plain        sc_bank       paired    different   not equivalent (exit 1)     49 s
======================  ============  ========  ==========  ==========================  ========

Run times are those of the proof alone. The whole target took 3 min 44 s,
synthesis and references included. The paired passes are register by
register from power-up, which is stronger than agreement at the outputs
after a reset. Each was checked by the tool's certificate checker.

The last four cases are bad inputs, and each must come out different:

* ``hdr_output_plain`` drops the inversion at ``hdr_out``;
* ``decide_charge_plain`` drops the one in front of ``charge_length``;
* ``decide_gate_no_reset`` takes ``rst`` out of the suppression gate's
  enable, so the slices are no longer cleared by the reset;
* ``bank_burst_plain`` drops the inversion of ``c_byte_burst_n`` in the
  refill clamp, which only a refill of a clamped bucket shows.

The tool named the flop behind each fault, ``c_byte_burst_n[0]`` for the
bank.

Cause of the earlier failure
----------------------------

The first two attempts on ``sc_bank`` used the bank as it stood before the
change for the reference and synthesized the patched side with the
default register policy. With registers free, the search for a relation
between the registers used up its share of the 20 minutes twice, with no
verdict. With registers paired it stopped at once, because synthesis had
merged ``c_packet_addend[12]`` and the reference register had no partner.
That synthesis, repeated on the case's patched RTL, again gave 779
of 780 registers (``/var/cache/h4/check_nokeep``). Keeping every register
on the patched side gives all 780, and the paired proof then needs
seconds.

=======================================  ==============  ======================  ========
``sc_bank`` job                          registers kept  verdict                 run time
=======================================  ==============  ======================  ========
registers free, default policy           779 of 780      none (budget spent)     20 min
registers paired, default policy         779 of 780      none (unmatched)        66 s
registers paired, every register kept    780 of 780      equivalent (exit 0)     16 s
=======================================  ==============  ======================  ========

The first row is from ``/var/cache/h3/eq``.

Not proved
----------

* ``sc_bank`` is proved with its parameter ``BANK`` at 0, and once more
  by hand at 3 (equivalent, 17 s, ``/var/cache/h4/bank3``). ``BANK`` only
  sets the meter number of ``w_meter`` and touches none of the changed
  registers, so the other six banks are argued, not proved.
* The proofs are at module level. The synthesized netlist of the block
  was not compared with the new RTL here (``make equivalence``).
* The clock gates that release 1.3 added to ``sc_ram_128x64`` are on both
  sides of the bank proof and are not compared with release 1.2 here.
* With ``scan_en`` held at 0 the proofs say nothing of scan shift, which
  the scan shift check covers on the layout netlist.
* No open tool was needed: the equivalence tool decided every case.

First synthesis and the profile count
=====================================

The first synthesis of the whole RTL, with the reduced library (RVT and
LVT), counted the cells at two profile counts. Figures are the audit's
counts of standard cells on the synthesized netlist, without the nine
macros.

.. list-table::
   :header-rows: 1

   * - ``PROFILES``
     - Standard cells
     - Inverters
     - Buffers and ties
     - Cell area (um2, with macros)
   * - 16
     - 75,050
     - 15,300
     - 205
     - 13,282
   * - 8
     - 71,733
     - 15,515
     - 182
     - 12,653

Each profile costs about 415 cells (132 flops behind a clock gate, their
hold multiplexers for field writes and a share of the lookup and read
multiplexers), against 260 in the plan. Even at the smallest accepted
count the block is about 35% above the planned 53,000 cells, so
``PROFILES`` is set to 8, the count that comes nearest, and the planned size
is corrected to about 72,000 cells. Nothing was added or taken out to move
the count.

Where the cells went, against the plan's estimates:

* About 15,500 inverters restore the polarity of the kit's flops, whose
  only output is inverted (QN). The plan counted none.
* The combining stage came out at about 26,700 cells against 20,000: its
  per-bank copies of the four updates and the entry match flags, kept to
  hold the queue allocation within one cycle, and 64 join adders.
* The banks came out at about 3,100 cells each against 2,400, with the
  wider bypass preselection and the three parallel adders of stage C.

The layout estimate of the synthesis met the 1.0 ns clock at SS with 2 ps
to spare at ``PROFILES`` = 16. A plain timing run with ideal clocks and
unbuffered fan-out gave -722 ps at ``PROFILES`` = 8, mostly on high-fanout
nets that placement repair buffers.

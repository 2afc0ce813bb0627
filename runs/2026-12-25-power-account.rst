Power account of release 1.2
============================

Saurashtra-SC spends 99.55 mW on the workload at SS, and 75.73 mW of that
is in the nine SRAM macros. This record splits the sign-off figure by
class, unit, register group and SRAM, and sets each register group's power beside how
often the group changes value on the same workload. The goal is to show
where clock gating or SRAM gating could recover power. Nothing was rebuilt
or changed.

Every power figure below comes from the build of release 1.2 (commit
``5a1d0df``, the clean-checkout ``make signoff`` run of the release 1.2
record), read in place. The power is sign-off's own power step: OpenROAD's
power report, run by the sign-off command on the final netlist with the SS
SPEF and the activity of its gate-level simulation of the workload test
(``+test=workload``, Verilator, seed 1, whole run). The register loads and
SRAM accesses come from an RTL simulation of the same test on the RTL of
``5a1d0df``.

Commands
--------

After ``make signoff`` in a checkout::

   make register-load LOAD_SOURCE=<clean checkout of the release>
   make power-account

``register-load`` runs the bench's workload test (``+test=workload
+period_ns=1``, seed 1) on the RTL in the simulator, with a small extra top
(``tests/register_load_dump.sv``) that dumps the values of the core, and
reduces the dump with ``scripts/register_load.py`` to a table: the number
of cycles, and for each register group the cycles in which it changes. A
group counts a cycle when any of its bits after a rising edge of ``clk``
differs from its value after the previous edge. For each SRAM it counts the
cycles in which ``ren_in`` or ``wen_in`` is high at a rising edge. The flop
names of the final netlist say which RTL variables are registers. The run
took 38 seconds and the dump (340 MB) is removed after the reduction.

``power-account`` runs ``scripts/power_account.py`` on a build folder. It
reads the sign-off ``power/instances.tsv``, the Liberty list of
``power/power.tcl``, ``activity/activity.tcl``, the final netlist and the
synthesized netlist, ``report.json`` and the ``[power]`` table of the
sign-off configuration, and takes about a minute. It classifies cells and
units with the cell account's code and stops on a missing input, an
unparsed line, a power row that is not in the netlist or a cell without a
class. For this record both targets ran on the release 1.2 build with
``LOAD_SOURCE`` at its checkout.

Groups
------

A group is an RTL register with its bit indices removed. Generate indices
inside a unit are folded, so the eight queues of ``u_combine`` form
``u_combine.g_queue[*].slot_bytes_q``. A bank's registers are grouped by
pipeline stage, each bank apart (``g_bank[0].u_bank.p1_*``), because each
stage has a clock gate of its own. Groups of 32 flops or more are reported.
They hold 14,124 of the 14,529 flops.

Power by class
--------------

The clock network is the tree buffers and inverters (823 cells) and the 66
clock gates, with the switching of the nets they drive. Registers are the
flops' internal power (their clock pins included) and the switching of
their output nets. Everything else is combinational logic.

=====================  ========  =========  =======  ======  ======  =====
class                  internal  switching  leakage  adder   total   share
=====================  ========  =========  =======  ======  ======  =====
clock network             1.327      2.854                    4.181   4.2%
registers                 9.975      1.103                   11.079  11.1%
combinational logic       2.008      6.148                    8.156   8.2%
SRAM macros              48.510      0.058    1.160  26.000  75.728  76.1%
standard cell leakage                         0.402           0.402   0.4%
total                    61.820     10.163    1.563  26.000  99.546   100%
=====================  ========  =========  =======  ======  ======  =====

All values are in mW. The instances add up to 73.546 mW and the fixed SRAM
adders (``macro_mw`` in the ``[power]`` table, 3.0 mW for each of the
eight 128x64 macros and 2.0 mW for the 64x64 macro) to 26.000 mW. Together
they make the report's ``power_mw`` of 99.546 mW, and the SRAM row is its
``macro_power_mw``. **Logic power, the total less the SRAMs, is 23.82 mW.**
The report's own groups (clock 4.206, sequential 11.134, combinational
8.478 mW) count leakage in each group, and its clock group is the block's
clock network with its leakage.

Power by unit
-------------

Units are those of the cell account, so the clock tree is in the top row
and each clock gate in its unit. SRAM power includes leakage and adder, and
leakage is that of the standard cells. All values are in mW.

====================  =====  =========  =====  ======  =======  ======
unit                  clock  registers  logic  SRAM    leakage  total
====================  =====  =========  =====  ======  =======  ======
u_bridge              0.000      0.022  0.003   0.000    0.001   0.025
u_combine             0.000      3.422  2.214   0.000    0.151   5.788
u_decide              0.000      1.859  1.150   0.000    0.021   3.030
u_events              0.000      0.349  0.013   7.509    0.005   7.876
u_hdr                 0.000      2.158  3.464   0.000    0.013   5.635
u_regs                0.002      0.354  0.022   0.000    0.029   0.406
u_reset_sync          0.000      0.002  0.000   0.000    0.001   0.003
u_sweep               0.002      0.157  0.036   0.000    0.019   0.214
g_bank[0].u_bank      0.006      0.338  0.156   8.528    0.014   9.042
g_bank[1].u_bank      0.006      0.333  0.137   8.529    0.011   9.015
g_bank[2].u_bank      0.006      0.342  0.138   8.525    0.012   9.022
g_bank[3].u_bank      0.006      0.355  0.162   8.528    0.011   9.061
g_bank[4].u_bank      0.006      0.349  0.146   8.527    0.014   9.042
g_bank[5].u_bank      0.006      0.343  0.135   8.525    0.012   9.022
g_bank[6].u_bank      0.006      0.345  0.148   8.529    0.011   9.040
g_bank[7].u_bank      0.006      0.351  0.165   8.527    0.013   9.062
top (own and shared)  4.132      0.000  0.067   0.000    0.066   4.265
total                 4.181     11.079  8.156  75.728    0.402  99.546
====================  =====  =========  =====  ======  =======  ======

``u_hdr`` spends 3.46 mW in logic with one gate of its own: 2.68 mW
in the 2,309 inverters behind its QN-only flops, which switch with the bus
every cycle, 0.58 mW in its 1,154 port buffers and 0.13 mW in its 480 hold
buffers.

Register groups
---------------

Load is the share of the 21,972 cycles of the RTL run in which the group
changes. The clock pin column is the mean activity of the flops' ``CLK``
pins in sign-off's activity file, as a share of ``clk`` (100% means no
gate stops it, 25% is ``reg_clk``). The gate column is traced in the final
netlist from each flop's clock pin up to a clock gate. Register power is
the flops' internal and switching power, and clock power is their share of
the clock network by sink count: each tree cell's and clock gate's power is
spread evenly over the clock pins it reaches. Power is in mW.

Groups outside the banks:

=====================================  =====  =====  =========  =========  ========  =====  =====
group                                  flops  load   clock pin  gate       register  clock  sum
=====================================  =====  =====  =========  =========  ========  =====  =====
u_combine.g_queue[*].slot_bytes_q       1280  90.6%     100.0%  none          1.249  0.543  1.792
u_sweep.g_profile[*].profile_q          1056   0.2%       0.0%  all (8)       0.001  0.023  0.025
u_decide.g_slice[*].state_q             1024  37.5%     100.0%  none          0.897  0.393  1.290
u_hdr.entry_q                            576   100%     100.0%  none          1.259  0.179  1.438
u_hdr.exit_q                             576   100%     100.0%  none          0.899  0.194  1.092
u_combine.g_queue[*].update_bytes_q      512  99.8%     100.0%  none          0.790  0.207  0.997
u_combine.g_queue[*].slot_entry_q        448  90.6%     100.0%  none          0.440  0.186  0.626
u_combine.g_queue[*].slot_packets_q      384  90.5%     100.0%  none          0.371  0.161  0.532
u_combine.g_queue[*].slot_match_q        256  12.1%     100.0%  none          0.245  0.105  0.350
u_regs.drop_count                        256   0.0%      42.2%  all (1)       0.103  0.050  0.154
u_events.buffer_data_q                   248   0.9%     100.0%  none          0.219  0.108  0.327
u_decide.g_slice[*].entry_q              224  99.8%     100.0%  none          0.407  0.082  0.489
u_sweep.profile_data                     132   5.2%     100.0%  none          0.130  0.069  0.199
u_combine.g_queue[*].update_packets_q     96  16.2%     100.0%  none          0.102  0.039  0.141
u_regs.ecc_meter_q                        80  92.2%     100.0%  none          0.086  0.036  0.121
u_combine.g_queue[*].slot_latest_q        64   0.0%     100.0%  none          0.068  0.027  0.095
u_combine.g_queue[*].slot_valid_q         64  90.5%     100.0%  none          0.071  0.026  0.098
u_events.head_q                           64   0.7%     100.0%  none          0.057  0.033  0.091
u_decide.charge_length                    56  99.8%     100.0%  none          0.094  0.021  0.115
u_decide.input_length_q                   56  99.8%     100.0%  none          0.083  0.021  0.105
u_decide.lookup_length_q                  56  99.8%     100.0%  none          0.084  0.022  0.106
u_decide.charge_meter                     40  99.8%     100.0%  none          0.078  0.016  0.094
u_decide.input_meter_q                    40  99.8%     100.0%  none          0.064  0.015  0.079
u_decide.lookup_meter_q                   40  99.8%     100.0%  none          0.075  0.015  0.090
u_bridge.hold_wdata                       32   2.4%      25.0%  none          0.008  0.005  0.013
u_bridge.reg_rdata                        32   2.2%      25.0%  none          0.008  0.005  0.013
u_combine.g_queue[*].arrive_q             32  90.7%     100.0%  none          0.040  0.013  0.053
u_decide.g_slice[*].result_q              32  92.1%     100.0%  none          0.051  0.012  0.063
u_regs.command_wdata                      32   2.4%     100.0%  none          0.030  0.017  0.047
u_regs.ecc_corrected_count                32   0.0%      42.2%  all (1)       0.013  0.007  0.020
u_regs.ecc_uncorrectable_count            32   0.0%      42.2%  all (1)       0.013  0.006  0.019
u_regs.lost_events                        32  37.2%      42.2%  all (1)       0.014  0.007  0.021
u_regs.profile_range                      32   0.0%      42.2%  all (1)       0.013  0.006  0.019
u_regs.read_data                          32   1.2%       5.2%  all (1)       0.002  0.002  0.003
=====================================  =====  =====  =========  =========  ========  =====  =====

The ``u_regs`` counters share one gate (``u_counter_gate``) and
``read_data`` has its own (``u_config_gate``).

The bank stages, over the eight banks (flops per bank, ranges over the
banks, power summed over the banks):

=========  =====  ===========  ===========  ===================  ========  =====  =====
stage      flops  load         clock pin    gate                 register  clock  sum
=========  =====  ===========  ===========  ===================  ========  =====  =====
c_*          250  58.2-62.4%   19.0-20.0%   249 (c and profile)     0.547  0.233  0.780
history_*    180  71.5-74.2%   62.7-66.2%   178 (history)           1.035  0.401  1.436
p2_*         105  58.2-62.4%   28.3-30.5%   104 (p2)                0.346  0.144  0.490
p1_*         100  58.2-62.4%   28.3-30.5%   99 (p1)                 0.322  0.139  0.461
w_*           70  58.2-62.4%   28.6-30.8%   69 (w)                  0.246  0.106  0.352
r_*           67  58.2-62.4%   28.7-30.9%   66 (r)                  0.205  0.116  0.321
=========  =====  ===========  ===========  ===================  ========  =====  =====

In each stage only the valid flop (two in ``history_*``) runs on the free
clock. A valid bit that rises for one operation and falls after it changes
the group in two cycles, which is why a stage's load is about twice its
clock pin activity.

The groups in the tables carry 10.76 of the 11.08 mW register power and
3.79 of the 3.94 mW clock power that reaches flops. Of the clock network's
4.18 mW, 0.24 mW reaches the SRAM clock pins.

SRAM macros
-----------

Reads and writes are the shares of cycles with the enable high at a clock
edge in the RTL run. Power is the sign-off step's, in mW, and the adder is
the configuration's.

==============================  =====  ======  ========  =========  =======  =====  =====
instance                        reads  writes  internal  switching  leakage  adder  total
==============================  =====  ======  ========  =========  =======  =====  =====
g_bank[0].u_bank.u_ram.u_macro  0.350   0.370     5.390      0.009    0.129  3.000  8.528
g_bank[1].u_bank.u_ram.u_macro  0.344   0.364     5.391      0.008    0.129  3.000  8.529
g_bank[2].u_bank.u_ram.u_macro  0.351   0.370     5.390      0.006    0.129  3.000  8.525
g_bank[3].u_bank.u_ram.u_macro  0.359   0.378     5.392      0.007    0.129  3.000  8.528
g_bank[4].u_bank.u_ram.u_macro  0.346   0.365     5.392      0.006    0.129  3.000  8.527
g_bank[5].u_bank.u_ram.u_macro  0.351   0.370     5.390      0.006    0.129  3.000  8.525
g_bank[6].u_bank.u_ram.u_macro  0.342   0.361     5.392      0.008    0.129  3.000  8.529
g_bank[7].u_bank.u_ram.u_macro  0.363   0.383     5.391      0.007    0.129  3.000  8.527
u_events.u_ram.u_macro          0.003   0.009     5.380      0.000    0.129  2.000  7.509
==============================  =====  ======  ========  =========  =======  =====  =====

The macro Liberty that the power step reads charges internal power per pin
transition, the same for both macros:

================================================  ===========  ====================
pins                                              energy (pJ)  condition
================================================  ===========  ====================
``rclk``, ``wclk`` (clock)                        1.345        none
``ren_in``, ``wen_in``, addresses, ``wmask_in``   0.013        none
``wdata_in``                                      0.013        ``wen_in`` and not
================================================  ===========  ====================

Both clock pins are tied to ``clk`` in the wrappers, so every macro is
charged 5.38 pJ a cycle, 5.38 mW at 1 GHz, whether it is accessed or not.
This matches the sign-off internal power of 5.38 to 5.39 mW for each macro,
and the event SRAM, read in 0.3% of cycles, costs as much as a bank SRAM.

What the account says for recovery
-----------------------------------

SRAMs. The Liberty charges per clock edge, not per access. Gating the
enables changes nothing that it charges. A gate on ``rclk`` and ``wclk``
that holds each clock pin still in the cycles its port is idle would take
32.9 mW of the 48.6 mW dynamic SRAM power on this Liberty and these loads,
most of it in the banks (each port idle about 64% of the time) and 5.35 mW
in the event SRAM. The 26.0 mW of adders are fixed per instance and would
not move. This is the largest item by far, but it rests on the view of a
stand-in macro (below).

Registers that load rarely and have no clock gate:

=====================================  =====  =====  ========  =====  =====
group                                  flops  load   register  clock  sum
=====================================  =====  =====  ========  =====  =====
u_combine.g_queue[*].slot_match_q        256  12.1%     0.245  0.105  0.350
u_events.buffer_data_q                   248   0.9%     0.219  0.108  0.327
u_sweep.profile_data                     132   5.2%     0.130  0.069  0.199
u_combine.g_queue[*].update_packets_q     96  16.2%     0.102  0.039  0.141
u_combine.g_queue[*].slot_latest_q        64   0.0%     0.068  0.027  0.095
u_events.head_q                           64   0.7%     0.057  0.033  0.091
u_regs.command_wdata                      32   2.4%     0.030  0.017  0.047
total                                    892            0.851  0.398  1.250
=====================================  =====  =====  ========  =====  =====

They carry 1.25 mW (5.2% of logic power). ``u_decide.g_slice[*].state_q``
loads in 37.5% of cycles as a group and carries another 1.29 mW without a
gate. A gate removes most of the clock pin's internal power and the leaf
share but adds its own cell and enable logic, so these sums are what the
groups carry, not what a gate would save. The folded groups count a cycle
when any copy changes, so one queue or slice alone loads less often than
the table shows. The busy groups (queue slots, the decision pipeline and
the header bus) load in more than 90% of cycles and leave little to gate.
The header bus's inverters (2.68 mW, above) are the other item in logic.
The cell account finds all 1,152 of its QN inverters absorbable by storing
the complement. What that would save was not measured, since their loads
would move to the flops' QN nets.
The bank stages are gated already, and their clock pins run at 19% to 66%
of ``clk``.

What was not measured
---------------------

* The RTL run and sign-off's gate-level run are the same test with seed 1
  in different simulators, and their random streams differ: the RTL run
  ends at 21,972 ns with 41,269 charges and 10,312 events, the gate-level
  run at 21,996 ns with 30,444 charges and 11,201 events. So the load and
  SRAM access columns and the sign-off power are of like workloads, not the
  same cycles.
* Glitches. The gate-level activity is from a zero-delay simulation, which
  counts one transition per net and instant.
* The SRAM views are typical only (0.7 V, 25 C) and are read in the SS
  power step. Their power is the stand-in Liberty's clock-pin charge plus a
  fixed adder, so the SRAM figures and the gating estimate are estimates of
  that model, not of a real macro.
* Clock power is shared by sink count. Wire length and pin load per sink
  are not weighed, and leakage of the clock cells is left in the leakage
  row.
* No gate was added or simulated. The recovery figures are the power that
  the groups and clock pins carry.
* SS only, the functional mode and the workload test only. Shift mode and
  the other tests were not read.

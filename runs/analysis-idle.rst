analysis-idle: the idle window, gated clock power and the gates
================================================================

Between bursts only the sweeper runs, one step every 256 cycles, so whole
units must stop close to the clock root. This record measures the idle
window on run full-8's final layout and lists where its clock gates sit.

What was run, with the flow, bench and RTL of commit 370a719:

* the project's power check, ``flow/gatesim/power_ratio.sh --hold-read``,
  on the final database and its SPEF, as ``make own-checks`` runs it;
* ``flow/report_analyses.tcl`` at SS (``ANALYSIS_CORNER=SS``, the
  session of run analysis-update), whose ``gates.rpt`` lists each gate
  from the final database with its place, the registers behind it, the
  clock arrival at its clock pin and the slack of its enable.

Power
-----

The idle window is 16 sweeper steps long (4,096 cycles), the load window
8,192 descriptors in 16,384 cycles. By group, from the window reports at
SS with extracted wires:

============== ============ ============ ============ ============= ==========
Group          Idle (mW)    of it        Load (mW)    Idle to load  full-4
                            leakage                                 idle (mW)
============== ============ ============ ============ ============= ==========
clock          1.422        0.182        4.959        28.7%         1.078
combinational  0.457        0.231        5.908        7.7%          0.659
sequential     0.350        0.068        4.643        7.5%          0.344
standard cells 2.228        0.481        15.509       14.37%        2.081
============== ============ ============ ============ ============= ==========

The clock network is 64% of the idle figure, up from half in run full-4.
Since full-4 the tree has changed in three ways (runs cts-6 and cts-7):
the 46 gates became 152 clones by location, each an ``ICGx4`` whose
clock pin toggles in idle; LVT ``BUFx16f`` drivers stand beside the gates
whose output wires span over 30 um; and the 26 buffers above the gates
are SLVT. Only the last was measured apart: in run full-7's idle window
those levels drew 552.8 uW against full-6's 441.9 uW in LVT. The tree
now has 2,009 cells. Combinational power is 0.457 mW against full-7's
0.638 mW since the leakage stage swaps in batches (run leakage-4), and
leakage is 0.481 mW of idle against full-4's 0.686 mW. The macros take
17.04 mW idle, nearly their 17.23 mW under load, from their typical-only
Liberty. That figure is an estimate and is left out of the ratio.

Clock gates
-----------

152 gates (``ICGx4_ASAP7_75t_L``) have 12,534 clock sinks behind them. 694
clock sinks hang on the ports with no gate: 179 on ``clk`` (169 flops,
four spare flops and the six lookup macros) and 515 on ``ring_clk``. All
152 gates hang on the port's tree with no gate ahead, so no register sits
behind two gates, and each gate output drives one load, a tree buffer
or a gate driver. The clones of one
gate share its enable. Places are the gates' lower-left corners in um,
and the clock arrival is the late one at SS; the table folds the clones
of each gate and the 11 stash entries.

=========================================== ===== ======= ============== ====== ============ ============
Gate                                        Units Clones  Place x, y     Sinks  Clock (ps)   Enable slack
                                                  each                   each                (ps, worst)
=========================================== ===== ======= ============== ====== ============ ============
``u_flow_table.u_lookup_gate``              1     10      119-158,       1,998  131.1-186.6  49.7
                                                          78-101
``u_join.u_clock_gate``                     1     8       121-159,       819    130.6-190.6  90.2
                                                          76-99
``u_export.u_clock_gate``                   1     1       167, 77        541    104.8        26.1
``u_ring_bridge.u_clock_gate``              1     1       116, 72        405    126.0        35.2
``u_flow_table.u_front_gate``               1     6       108-145,       343    131.1-216.0  90.0
                                                          75-87
``u_ingress.u_clock_gate``                  1     3       107-112,       174    131.9-156.6  47.8
                                                          75-87
engine ``u_carry_forward_gate``             1     5       122-160,       251    159.6-215.1  53.4
                                                          86-98
engine ``u_victim_reverse_gate``            1     5       136-161,       250    160.0-213.8  39.3
                                                          86-101
engine ``u_carry_reverse_gate``             1     5       137-161,       249    160.0-213.0  53.5
                                                          85-102
engine ``u_victim_forward_gate``            1     4       122-159,       249    160.1-191.4  40.1
                                                          85-95
engine ``u_victim_gate``                    1     2       135-146, 78-80 136    198.0-216.0  122.4
engine ``u_carry_gate``                     1     2       135-147, 77-79 135    192.4-198.1  131.0
engine ``u_control_gate``                   1     1       127, 77        16     198.4        169.7
stash entry ``u_reverse_gate``              11    3       141-170,       249    130.1-217.6  12.8
                                                          78-85
stash entry ``u_forward_gate``              11    4       111-154,       249    131.9-213.8  43.4
                                                          79-85
stash entry ``u_gate`` (head)               11    2       132-150,       136    138.1-193.1  42.0
                                                          71-76
=========================================== ===== ======= ============== ====== ============ ============

The gates stand within 107 to 170 um from the west edge and 71 to 102 um
up, around the die's centre (141 um, 88 um), as the plan places them
(three quarters of the way from their registers to the core's centre).

The free-running flops on ``clk`` are the sweeper's 68, the arbiter's 49,
16 in the flow table's top level (among them the slot phase and the stash
read select), the 11 stash valid bits, 13 in the ring bridge and its
synchronizers, the tracker's 6 stage valids, 3 in ingress, the 2 of the
core reset synchronizer, 1 in the insert engine and four spare flops.
Beyond the plan's list (sweeper, epoch, slot phase, synchronizers, gate
enables, stash valid bits) this takes in the arbiter's memory controls
and address flops, which the sweeper's reads need, and the tracker's
stage valids.

What it decided
---------------

Nothing changes. The idle figure holds the specification's 15% with 0.63
points to spare on the final layout, and every gate enable meets its
check at SS (worst 12.8 ps, a stash entry's reverse gate). What is left
to gain lies in the clock network, whose 1.422 mW is most of idle: the
clones' clock pins and the SLVT levels above them run in every cycle.

Not checked: the enables' activity in the idle window (the window reports
give group totals only), the FF corner, and macro power beyond its
typical model.

analysis-idle: the idle window, gated clock power and the gates
================================================================

Between bursts only the sweeper runs, one step every 256 cycles, so whole
units must stop close to the clock root. This record measures the idle
window on run full-4's final layout (folder ``final_fixed``) and lists
where its clock gates sit.

What was run, with the flow, bench and RTL of commit 85c8f7b, which match
run full-4's:

* the project's power check, ``flow/gatesim/power_ratio.sh --hold-read``,
  on the final database and its SPEF, with its own output folder, held to
  3 cores (590 s);
* ``flow/report_analyses.tcl`` at SS (``ANALYSIS_CORNER=SS``), whose
  ``gates.rpt`` lists each gate from the final database with its place,
  the registers behind it, the clock arrival at its clock pin and the
  slack of its enable.

Power
-----

The check's lines::

    power: gate-level workload BENCH PASS, load window 3448 to 19832 ns, idle window 21844 to 25940 ns
    power: clock tree of 1804 cells, propagated
    power: load window, activity on 233982 of 234459 pins
    power: idle window, activity on 233982 of 234459 pins
    POWER RATIO PASS: standard-cell idle 2.081 mW, load 14.727 mW, ratio 14.13% (limit 15%)

This repeats the 14.13% of run full-4's own checks. The idle window is 16
sweeper steps long (4,096 cycles). By group, from the window reports at SS
with extracted wires:

============== ============ ============ ============ =============
Group          Idle (mW)    of it        Load (mW)    Idle to load
                            leakage
============== ============ ============ ============ =============
clock          1.078        0.161        3.975        27.1%
combinational  0.659        0.459        6.139        10.7%
sequential     0.344        0.065        4.614        7.5%
standard cells 2.081        0.686        14.727       14.13%
============== ============ ============ ============ =============

The clock network is half of the idle figure. Its 0.917 mW of switching
and internal power comes from the parts that never stop (the tree from the
port to the 46 gate inputs, the branches to the 169 free-running flops, the
six lookup macros' clock pins and the whole ``ring_clk`` tree) and from the
gates that the sweeper opens for a few cycles in each step. The window
reports do not split the two. A third of
idle power is leakage, most of it in combinational cells. The macros take
17.04 mW idle, nearly their 17.23 mW under load, from their typical-only
Liberty. That figure is an estimate and is left out of the ratio.

Clock gates
-----------

46 gates (``ICGx2_ASAP7_75t_L``) have 12,468 clock sinks behind them:
12,467 registers, the lockup latch among them, and the queue macro. 684
clock sinks hang on the ports with no gate: 175 on ``clk`` (169 flops and
the six lookup macros) and 509 on ``ring_clk``. All 46 gates hang on the
port's tree with no gate ahead, so no register sits behind two gates, and
every gate output drives one tree buffer. Places are the gates' lower-left
corners in um, and the clock arrival is the late one at SS.

===================================== ===== ============== ====== ============ ============
Gate                                  Count Place (x, y)   Sinks  Clock (ps)   Enable slack
                                                           each                (ps)
===================================== ===== ============== ====== ============ ============
``u_flow_table.u_lookup_gate``        1     121.0, 87.8    1,987  152.9        76.1
``u_join.u_clock_gate``               1     146.8, 89.4    812    153.2        23.5
``u_export.u_clock_gate``             1     251.7, 51.6    537    203.4        115.3
``u_ring_bridge.u_clock_gate``        1     47.8, 43.7     401    249.8        138.9
``u_flow_table.u_front_gate``         1     79.9, 76.4     341    176.6        161.9
``u_ingress.u_clock_gate``            1     35.3, 72.9     170    250.1        155.0
engine ``u_carry_forward_gate``       1     131.1, 101.8   248    181.0        33.8
engine ``u_victim_forward_gate``      1     131.0, 101.0   248    180.9        57.4
engine ``u_carry_reverse_gate``       1     175.8, 87.5    248    195.7        40.9
engine ``u_victim_reverse_gate``      1     175.1, 87.8    248    195.7        64.8
engine ``u_carry_gate``               1     117.3, 64.3    135    236.3        103.0
engine ``u_victim_gate``              1     115.1, 65.1    136    236.5        119.2
engine ``u_control_gate``             1     89.7, 54.5     16     313.3        292.7
stash entry ``u_gate`` (head)         11    109.7-112.6,   135    266.4-268.4  156.4-203.8
                                            49.7-54.0
stash entry ``u_forward_gate``        11    114.1-118.4,   248    200.3-237.6  84.6-210.9
                                            71.8-75.6
stash entry ``u_reverse_gate``        11    205.4-208.8,   248    215.9-229.8  59.6-140.7
                                            67.8-72.1
===================================== ===== ============== ====== ============ ============

The gates sit between 35 and 252 um from the west edge and 44 to 102 um
up. Each stash entry's head and forward gates stand near x = 110 to 118
um and its reverse gate near x = 205 to 209 um.

The free-running flops on ``clk`` are the sweeper's 68, the arbiter's 49,
16 in the flow table's top level (among them the slot phase and the stash
read select), the 11 stash valid bits, 13 in the ring bridge and its
synchronizers, the tracker's 6 stage valids, 3 in ingress, the 2 of the
core reset synchronizer and 1 in the insert engine. Beyond the plan's list
(sweeper, epoch, slot phase, synchronizers, gate enables, stash valid bits)
this takes in the arbiter's memory controls and address flops, which the
sweeper's reads need, and the tracker's stage valids.

What it decided
---------------

Nothing changes. The idle figure holds the specification's 15% with 0.87
points to spare on the final layout, and every gate enable meets its
check at SS (worst 23.5 ps, the join's gate). What is left to gain lies
in the clock network, whose 1.078 mW is more than half of idle.

Not checked: the enables' activity in the idle window (the window reports
give group totals only), the FF corner, and macro power beyond its
typical model.

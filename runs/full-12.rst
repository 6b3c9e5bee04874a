full-12: the clock edge range, the pin skew allowance and the trunk rule
========================================================================

``make views image THREADS=8`` in the project's checkout, on a copy of run
full-11's build folder, with the flow of commit 5610373 (the clock edge
range read from the clock tree on, 40 ps between the two clock pins in
shift, the ``clock_trunk`` rule on the trunk) and the views of commit
872b3f5 (Liberty pairs), started at 03:01. Synthesis, the floorplan, the
scan swap and the grid were unchanged and not run again; the placement
stages ran again, since the shift constraints changed, and gave the same
databases. Then ``signoff run signoff/fulvetta_fpe.toml --record`` on the
result, the own checks, ``make report-trunk`` and the integration notes'
reports.

Why: release 1.0.1 met shift hold only for the constraints' ``BUFx4``
clock drivers (run edge-1), carried no rule on the clock trunk, and
handed off Liberty views with conditional timing groups.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
placement      568      the same databases as run full-11
clock tree     792      the same tree (insertion, balance and macro feeds as
                        full-11's); the rule on 71 trunk nets, 63 of
                        ``clk`` and 8 of ``ring_clk``; after repair +6.3 ps
                        setup at SS, +4.9 ps hold at FF (full-11: +10.1 and
                        +5.0)
global route   2,183    no overflow; +24.1 ps setup at SS, +16.3 ps hold at
                        FF (full-11: +20.3 and +19.2); shift hold repair
                        997 buffers (full-11: 493), for the allowance
                        between the clocks
detailed route 4,348    0 violations after 9 rounds (below)
leakage        1,004    on the extraction before the swaps -36.1 ps setup at
                        SS and -1.6 ps hold at FF (full-11: +7.3 and
                        +4.1); 12,338 swaps; after the macro clock trim and
                        74 cells made SLVT +10.2 ps setup, -1.7 ps hold
ECO            1,121    after its route +8.8 ps setup at SS, +4.2 ps hold at
                        FF on the extraction
setup swap     167      no swap
final, GDS,    818      the views as Liberty pairs, 13 files
views, picture
============== ======== =====================================================

The leakage stage's extraction read 60 ps of setup less than the global
route's estimate, against 13 ps in run full-11. The worst path,
``u_join.input_forward[239]`` to ``u_join.join_record[158]``, kept its
clock arrivals within 10 ps of full-11's; its data wires came out longer
after the detailed route (the first buffer's load 38.1 fF against
23.1 fF, 108.9 ps against 85.5 ps), and it read -36.1 ps against +84.0 ps
on full-11's route. The macro clock trim and the setup swaps took the
stage to +10.2 ps. The detours were not traced further; the total wire
length grew by 0.2% (942,198 um against 940,572 um).

Detailed route
--------------

============================ ===================== =====================
Figure                       full-11 (no rule)     full-12 (trunk rule)
============================ ===================== =====================
rounds                       8                     9
violations after round 0     29,547                30,460
wall time                    26 min 12 s           69 min 0 s
CPU time                     2 h 58 min            5 h 33 min
peak memory                  15.8 GB               19.9 GB
============================ ===================== =====================

Rounds 0 to 2 took 11.0, 11.8 and 8.0 minutes (full-11: 7.7, 7.1 and
5.5). Round 5, a guide-tile round on 19 violations, ran on one thread for
21.7 minutes and took the peak memory; its violations lay on M2 to M4 and
M6 (shorts, metal spacing, end of line). Round 8 left none.

Trunk
-----

``make report-trunk`` on each final layout, with the final folder's
extraction (the same RC rules and via resistances as sign-off's), at SS:

============================ ===================== =====================
Figure                       full-11 (no rule)     full-12 (trunk rule)
============================ ===================== =====================
trunk nets with the rule     0 of 71               71 of 71
routed length                2,473 um              2,444 um
M4, M5, M6, M7               713, 1,108, 271,      825, 1,331, 141, 0 um
                             290 um
wire capacitance             431.4 fF              320.7 fF
total capacitance            1,009.1 fF            898.5 fF
wire delays, summed          439.4 ps              385.4 ps
worst wire delay             32.0 ps               30.6 ps
slowest edge at a load       103.5 ps              81.1 ps
============================ ===================== =====================

The longest trunk net, ``clock_group_3`` (104 um across), came to
13.0 fF of wire against 27.1 fF, 13.7 ps against 32.0 ps of wire delay,
and a 48.8 ps edge at its load against 103.5 ps. At FF the slowest edge
read 82.9 ps against 95.5 ps. M2 and M3 carry 147 um of pin access.

Sign-off and own checks
-----------------------

``signoff run signoff/fulvetta_fpe.toml -j 8 --out build/signoff/full12
--record``, after ``make views-copy``, took 71 minutes::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  rebuilt      13 of 13 items passed
   SIGNOFF PASS fulvetta_fpe: 30 passed; not applicable: frozen, antenna, levels, record

Setup +8.8 ps at SS (``u_flow_table.u_tracker.op6[0]`` to a stash clock
gate's enable), hold +4.2 ps at FF in both modes; the paths between the
two clocks in shift carry the 40 ps allowance. Clock slew 43.5 ps at TT,
port skew 35.3 ps, IR drop 1.75% on VDD and 0.93% on VSS, 62.1 mW on the
workload. The faults check ran the new ``clock_edge_hold`` fault: the
seed register ``u_ring_bridge.seed0[0]`` lost its three hold buffers, and
the clock edge check failed at -13.49 ps in shift at FF.

``make own-checks`` on the final folder: every check passed (9 of 9). The
clock tree: clk 339.2 ps of insertion and 74.3 ps of skew, ``ring_clk``
196.8 and 35.5 ps. The clock edge check::

   func  SS  setup +8.47 ps   hold +34.58 ps  clk at an ideal edge 329.1 ps, 74.3 ps skew
   func  FF  setup +184.85 ps hold +4.22 ps   223.9 ps, 56.0 ps
   shift SS  setup +900.54 ps hold +34.58 ps  329.1 ps, 74.3 ps
   shift FF  setup +953.02 ps hold +4.22 ps   223.9 ps, 56.0 ps
   CLOCK EDGE PASS

The idle-to-full ratio read 14.01% (idle 2.154 mW, load 15.371 mW), SLVT
1.2% of 63,695 instances, and the one-slice top on the Liberty pairs
3,958 port paths 0.99 to 1.67 ps less slack than flat (TOP CHECK PASS).
The layout picture is ``runs/full-12.png``.

Not run here: a clean make of this flow from an empty build folder, which
is the release run; run repeat-1 made commit 3f9a94d clean to the clock
tree, and every database equalled this run's byte for byte.

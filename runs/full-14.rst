full-14: the changed RTL laid out again
=======================================

``make gds views THREADS=8`` in the project's checkout, from an empty
build folder, on the RTL of commit fdcee06 (design review R3-1 to R3-3:
the stash return, the sweeper's skips and deferred invalidation, the held
snapshot index) with the flow of release 1.1, started at 19:26. The ECO
round stopped in its route and ran again with the flow of commit aaf49ed
(below). Then ``make views-copy``, ``signoff run
signoff/fulvetta_fpe.toml --record`` on the result, and the own checks.

Why: the RTL change needs a new full pass (the plan, RTL freeze).

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
synthesis      70       53,363 cells (48,743 without buffers and ties),
                        13,166 flops (full-12: 52,966 and 48,353)
floorplan,     71       the frozen outline (solved core 0.17% wider)
scan, grid
placement      554      after detailed placement +9.7 ps setup at SS
clock tree     590      after repair +10.2 ps setup at SS, +5.0 ps hold at
                        FF (full-12: +6.3 and +4.9)
global route   2,619    no overflow; +8.2 ps setup at SS, +13.8 ps hold at
                        FF (full-12: +24.1 and +16.3); hold repair 2,260
                        buffers in func and 831 in shift
detailed route 2,718    0 violations after 9 rounds, 42 min 23 s, 4 h 18 min
                        of CPU, 18.5 GB at its peak (full-12: 69 min, 5 h 33
                        min, 19.9 GB); 984,218 um of wire
leakage        976      on the extraction before the swaps -4.4 ps setup at
                        SS and -0.4 ps hold at FF (full-12: -36.1 and
                        -1.6); 12,789 swaps; after the macro clock trim and
                        13 cells made SLVT +10.2 ps setup, +2.0 ps hold
ECO            1,758    30 cells new, moved or resized, 55 nets; after its
                        route +10.2 ps setup at SS, +5.3 ps hold at FF on
                        the extraction (the second start, below)
setup swap     158      no swap
final, GDS,    849      the views as Liberty pairs, 13 files; the
                        picture
views
============== ======== =====================================================

The global route's estimate and the leakage stage's extraction lay 12.6
ps apart (full-12: 60 ps), and the detailed route took 42 minutes with
the trunk rule.

ECO route
---------

The first start of the ECO round stopped in its detailed route::

    [ERROR DRT-1231] Pin u_join.input_forward\[203\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0405] eco: detailed route stopped: DRT-1231

The round already removes the wires of a pin that the router names in
DRT-1231 and routes again (run eco-1), but it looked for the pin in the
error's text, which now holds only the code. The round now reads the pin
from a copy of the router's messages (``utl::teeStringBegin``). On the
second start it removed the wires of ``net14425``, the scan enable net of
that flop, and routed again with 0 violations; nothing before the round
ran again.

Clock tree
----------

The own check on the final layout, at SS with the final extraction::

    clk: 12736 clock pins, insertion 385.4 ps (limit 350), skew 112.0 ps (limit 80)
      latest  u_flow_table.u_engine.carry_reverse[246]$_DFF_P_/CLK
      earliest u_flow_table.u_tracker.stage_valid[6]$_SDFF_PP0_/CLK at 273.4 ps
      FAIL clk insertion over the limit
      FAIL clk skew over the limit

The tree stage's balance had ended at 291.7 to 346.5 ps on its estimate
(round 43 of the balance), 3.5 ps inside the insertion limit. After the
route 151 clock pins arrive after 350 ps: 54 of ``u_join.input_reverse``,
49 of ``u_flow_table.u_engine.carry_reverse``, 23 of
``u_join.input_forward``, 22 of ``u_ingress.pkt_data`` and three spare
flops; the median pin arrives at 315.5 ps. On the latest pin the gate
driver after ``u_carry_reverse_gate.u_icg_part3`` drives 37.4 fF, all of
it wire to the branch's first buffer, whose input sees a 178.7 ps edge
(53.6 ps of wire delay, 43.1 ps in the buffer). With an ideal edge the
clock edge check reads 375.4 ps of insertion and 112.0 ps of skew at SS
and 89.4 ps of skew at FF, over the limits in both modes, while its setup
and hold pass in both modes at both corners.

============================== ============ ============
Figure (own checks, SS)        full-12      full-14
============================== ============ ============
clk insertion                  339.2 ps     385.4 ps
clk skew                       74.3 ps      112.0 ps
ring_clk insertion, skew       196.8, 35.5  171.8, 29.8
============================== ============ ============

The cause is not mended in this run: the balance aims at the limit on
placement estimates, and nothing repeats a long gate-driver wire. The
layout is not released (design review P-21).

Sign-off
--------

``signoff run signoff/fulvetta_fpe.toml -j 8 --out build/signoff/full
--record`` after ``make views-copy``, in the checkout with the bench of
commit 5ee41c2; it ran beside the own checks and had run 1 h 50 min when this
record was written, its faults check still building a gate-level
simulation and its record not yet written, so ``runs/signoff.csv``
keeps run full-12's figures and no verdict line is quoted. The clocks
check failed on three items::

    fail port_skew/func/SS/clk: 0.050838 ns (at most 0.05), u_ingress.pkt_data[150]$_DFF_P_/CLK at 0.3423, mean 0.2915; 1 of 724 port registers over
    fail slew/func/TT: 67.971 ps (at most 60), u_flow_table.u_engine.victim_reverse[161]$_DFF_P_/CLK; 10 of 13244 pins over
    fail slew/shift/TT: 67.971 ps (at most 60), u_flow_table.u_engine.victim_reverse[161]$_DFF_P_/CLK; 10 of 13244 pins over

Every other check that had finished passed, among them slack (setup +10.2 ps at
SS, hold +5.3 ps at FF in func and +1.7 ps in shift), electrical, drc,
lvs, routing, grid, ir (1.73% on VDD, 1.01% on VSS), power, rebuilt (13
of 13 against the copied views), size (53,356 synthesized cells, bound
72,000), bench, coverage (every line, 370 of 371 branches) and mutants
(29 of 30, one more proved equivalent, and 19 of 20; survivors 18 and
97). Mutant 91, which run rtl-2 left, is caught by the stash return cases
of commit 5ee41c2.

============================ ==================== ====================
Figure                       full-12              full-14
============================ ==================== ====================
setup at SS                  +8.8 ps              +10.2 ps
hold at FF, shift            +4.2 ps              +1.7 ps
hold at FF, func             +4.2 ps              +5.3 ps
IR drop, VDD and VSS         1.75%, 0.93%         1.73%, 1.01%
SLVT share                   1.2% of 63,695       0.9% of 65,347
power on the workload        62.1 mW              62.8 mW
============================ ==================== ====================


Own checks
----------

``make own-checks`` on the final folder, beside sign-off: seven passed
and two failed.

=================================== ===========================================
Check                               Result
=================================== ===========================================
banned cells, SLVT share            pass (0.9% SLVT)
floorplan and chains                pass
clock tree                          FAIL: clk 385.4 ps insertion, 112.0 ps skew
clock edge                          FAIL in both modes on clk's tree at an ideal
                                    edge (375.4 and 112.0 ps at SS, 89.4 ps
                                    skew at FF); setup and hold pass, hold
                                    +3.63 ps in shift at FF
scan shift simulation               pass
idle-to-full power ratio            pass, 13.19% (idle 2.039 mW, load 15.455
                                    mW; full-12: 14.01%)
four-state reset                    pass
one-slice top                       pass, 3,958 port paths, views 0.99 to 1.49
                                    ps below flat
=================================== ===========================================

Not run: ``make report-trunk`` and a release run. The layout is not
released.

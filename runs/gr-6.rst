gr-6: the new flow from full-4's grid to the global route
=========================================================

``make route_global THREADS=8`` in a fresh clone of commit ebb34b4, with
run full-4's approved list, synthesized netlist, floorplan and grid
databases copied in (their stages' inputs are unchanged, so make took them
as built). It ran placement at the target density of 0.45 (run place-4),
the spare cells, the new clock-tree stage (run cts-5) and the global route
with its repair, beside the session's other runs.

Why: to judge the changes since full-4 together at the global route before
the next full pass spends a detailed route on them.

=============================== ============================================ ============================================
Stage                           gr-6                                         full-4
=============================== ============================================ ============================================
global placement                394 s, WNS -68.9 ps, TNS -4,301 ps           299 s, -73.8 ps, -6,682 ps
spare cells                     76 groups, 760 cells, 0.97% of logic area    none
clock tree: gates               164 (118 clones), 173 free registers in      46
                                5 groups
clock tree: balance             21 delay buffers made BUFx4, 29 taken out,   --
                                91 buffers put in
clock tree, estimate at SS      377.4 ps insertion, 60.9 ps skew (earliest   483.7 ps, 217.4 ps
                                316.4, 1% 319.3, 99% 374.5)
clock slew at TT, estimate      133.0 ps worst (sweeper ``window_high[6]``), 148.9 ps, 40 pins
                                104 pins over 60 ps
tree stage repair               1,338 hold buffers; setup +11.7 ps (SS),     1,199; +10.0, +27.3 and +5.0 ps
                                hold +17.1 ps (SS) and +5.0 ps (FF)
idle-to-full at the tree stage  17.46% (idle 2.805 mW, load 16.070 mW)       16.19% (2.344 and 14.476 mW)
global route                    284 s; before repair setup -225.9 ps at SS,  -425.9 ps, hold -47.9 ps at FF
                                hold -112.2 ps at FF
=============================== ============================================ ============================================

The lower density spread each unit's registers further, so 118 gates were
cloned here against 69 on full-4's placement (trial spare-2 of run cts-5),
and the balance put in 91 buffers; insertion and skew came out as in trial
q. The first global route read 200 ps less setup loss than full-4's.

The global route's first repair round, with the stage's own lines::

    route_global: before repair: slow corner, setup WNS -225.9 ps, TNS -35204.0 ps, hold WNS -96.8 ps, TNS -790.1 ps
    route_global: before repair: fast corner, setup WNS 126.9 ps, TNS 0.0 ps, hold WNS -112.2 ps, TNS -7003.2 ps
    [INFO RSZ-0032] Inserted 275 hold buffers.
    [INFO RSZ-0032] Inserted 607 hold buffers.
    route_global: after repair round 1: slow corner, setup WNS -65.7 ps, TNS -875.4 ps, hold WNS 36.4 ps, TNS 0.0 ps
    route_global: after repair round 1: fast corner, setup WNS 170.9 ps, TNS 0.0 ps, hold WNS 2.4 ps, TNS 0.0 ps
    route_global: round 1, setup WNS -65.7 ps, 69 slew misses

The later rounds::

    route_global: round 2, setup WNS -16.8 ps, 69 slew misses
    route_global: round 3, setup WNS -25.5 ps, 69 slew misses
    route_global: slow corner, setup WNS -25.5 ps, TNS -1755.8 ps, hold WNS 36.4 ps, TNS 0.0 ps
    route_global: fast corner, setup WNS 168.6 ps, TNS 0.0 ps, hold WNS 19.6 ps, TNS 0.0 ps
    route_global: done in 4070 s

Full-4's rounds ended at -240.5, -37.6 and +15.2 ps with 2,215 func and 743
shift hold buffers in the first and 32 slew misses, then none; here the
first round needed 275 and 607, the later ones 51, 1 and 4, the tighter
tree needing far fewer. Setup ended 25.5 ps short, and the same 69 slew
misses stayed through all three rounds, which repair_design did not take:
read afterwards on the stage's database with the global route's
estimate, 51 are test-enable pins of cloned gates (up to 390.2 ps against
320; the scan enable now reaches 164 gates), 12 are leaf-buffer inputs of
one lookup part's clock subtree (up to 425.5 ps) and 6 are clock pins of
the arbiter's free registers in the macro channels (up to 502.5 ps at
``write_enable[5]``). Repair leaves clock nets alone, and the scan enable
is held by case analysis in func. The stage took 68 minutes (full-4:
54) on a machine shared with other runs, and ended with 65,758 instances
and an SLVT share of 11.1%.

What it decided: the next full pass starts from this flow once the scan
enable's fanout to the cloned gates is buffered, the long clock nets (the
lookup part's subtree, the free registers in the macro channels) are
mended at the tree, and the last 25.5 ps of setup are read at the global
route; the clock slew at TT and the idle ratio are the figures to watch on
its final layout.

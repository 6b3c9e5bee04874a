gr-7: the tree of run cts-6 to the global route
===============================================

``make route_global THREADS=4`` in a fresh clone of commit 70e767e, with
run gr-6's approved list, synthesized netlist and every stage database up
to the detailed placement copied in (their inputs are unchanged, so make
took them as built). It ran the clock-tree stage of run cts-6 and the
global route with its repair, beside run full-5's detailed route and run
gr-7b.

Why: to judge the new tree, the scan-enable repair and their effect on
timing at the global route before a full pass.

=============================== ============================================ ============================================
Stage                           gr-7                                         gr-6
=============================== ============================================ ============================================
clock tree: gates               152 (106 clones), 173 free registers in 13   164 (118 clones), 5 groups
                                groups
clock tree: balance             42 delay buffers taken out, 21 branches hung 29 taken out, 91 buffers put in
                                higher, 857 buffers made RVT, 5 put in
clock tree, estimate at SS      356.6 ps insertion, 57.3 ps skew (earliest   377.4 ps, 60.9 ps
                                299.3, 1% 304.3, 99% 353.7)
clock slew at TT, estimate      no register clock pin over 50 ps             133.0 ps, 104 pins over 60 ps
tree stage repair               252 buffers for slew with the scan enable    1,338 hold buffers; +11.7 and +5.0 ps
                                free, 1,061 hold buffers; setup +8.6 ps
                                (SS), hold +5.1 ps (FF)
idle-to-full at the tree stage  16.40% (idle 2.519 mW, load 15.361 mW)       17.33% on the same basis
global route                    406 s; before repair setup -181.0 ps at SS,  284 s; -225.9 ps, hold -112.2 ps
                                hold -5.3 ps at FF
after repair                    one round: setup +7.9 ps at SS, hold         three rounds: -25.5 ps, +19.6 ps, 69
                                +14.9 ps at FF, no slew miss, 1,719 func     slew misses
                                and 551 shift hold buffers
stage time                      2,134 s                                      4,070 s
=============================== ============================================ ============================================

The idle-to-full ratios are the power check's on the tree database before
its repair (``cts_tree.odb``), with estimated wires, before the leakage
stage; on full-4 the ratio fell by 2.06 points from its tree stage to the
final layout, which would put this tree near 14.3%. The tree figures are
placement estimates at SS; full-4's extraction read 0.942 of such an
estimate (run cts-5), which would give about 336 ps and 54 ps against the
limits of 350 and 80 ps.

The netlist of the tree stage, taken through the final stage without
routing (``FINAL_UNROUTED=allow``), passed sign-off's structure (7 of 7),
equiv (6 of 6) and rtl (7 of 7) checks (``signoff run --only
equiv,rtl,structure`` with the project's file list pointed at it), both
compared with scan_en at 0 and without the scan outputs; in rtl, 64 of
41,377 compare points (arbiter address bits among them) rest on 20,000
random cycles rather than a proof, as sign-off notes.

What it decided: the tree stage and the global route now meet their
targets on the estimates with one repair round, so the next full pass
starts from this flow; the detailed route's work at the crowded centre
(run full-5) is the open question, which run route-3 takes up.

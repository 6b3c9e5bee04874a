eco-4: the closing ECO round on full-4's final layout, routed incrementally
===========================================================================

This commit's ``flow/eco.tcl`` (its default round: slew and load, setup at
SS, hold at FF, shift hold, func hold again, each with a 3 to 5 ps margin,
then an incremental route of the touched nets), 6 threads, on run full-4's
final database with its SPEF, in a scratch folder, beside the clock-tree
trials of run cts-5. Then ``flow/final.tcl`` on the result, and sign-off's
slack, electrical and clocks checks alone on that final folder (a scratch
configuration naming it, full-4's synthesized netlist and GDS).

Why: run full-4 missed setup by 1.7 ps and hold by 0.8 ps at one endpoint
each, and 60 pins the slew limit; run eco-3's round of 1,051 cells on
full-3 reworked the whole die in detailed routing. This round is small on
purpose, to learn whether the route stays local.

The repair, with the stage's own lines::

    eco: start: slow corner, setup WNS -1.7 ps, TNS -1.7 ps, hold WNS 24.0 ps, TNS 0.0 ps
    eco: start: fast corner, setup WNS 137.2 ps, TNS 0.0 ps, hold WNS -0.8 ps, TNS -0.8 ps
    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0038] Inserted 27 buffers in 32 nets.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    eco: estimated: slow corner, setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 24.0 ps, TNS 0.0 ps
    eco: estimated: fast corner, setup WNS 137.2 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
    eco: 31 cells new, moved or resized, 64 nets touched, 35 wires removed

The detailed route kept the untouched wires but still worked over the
whole die in each of its first rounds::

    violations after each round  1,268  435  399  17  4  3  3  0
    minutes a round              28.7   29.7 8.6  7.7 5.3 3.4 3.2 7.7

It ended clean after eight rounds and 1 h 34 min (100 minutes for the
stage); eco-3's first round had left 57,069. The stage then stopped on its
last check (``design_is_routed``: invalid command name) after writing the
database; the check now counts the wires as the final stage does.

Sign-off on the new final folder::

    PASS  slack        36 of 36 items passed, 331 s
    FAIL  electrical   11 of 13 items passed, 330 s
            fail slew/func/SS: 17 pins over; worst _85363_/B 0.3486 ns (at most 0.32), _85360_/B 0.3486 ns (at most 0.32)
            fail slew/shift/SS: 17 pins over; worst _85363_/B 0.3486 ns (at most 0.32), _85360_/B 0.3486 ns (at most 0.32)

Setup and hold are met in both modes at every corner that sign-off times,
and slew at TT and FF (23 and 27 pins in full-4) now passes. The 17 pins at
SS hang on four drivers (``_84976_``, ``place11828``, ``place12154``,
``place12174``, BUFx2 to BUFx5 on nets of 60 to 146 um), all RVT from
full-4's leakage stage, which had no slew guard yet (run leakage-3 undoes
such swaps); the round's slew repair did not take them.

What it decided: a small round routes clean, but its route costs about an
hour and a half here, so the round belongs in every pass after the leakage
stage, on that stage's database and extraction, and the stage skips the
route when the repair changes nothing. Views, GDS and the full sign-off
were not made from this folder.

Sign-off's clocks check on the same folder failed as on full-4 (clock
slew 158.9 ps at TT at 29 pins, worst ``u_arbiter.address[46]``), since
the round leaves the tree alone; its figures read +4.0 ps of setup and
+5.5 ps of hold.

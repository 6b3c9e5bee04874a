eco-3: the ECO round on full-3's final layout, stopped in routing
=================================================================

Flow of commit b998588, ``make eco eco-final THREADS=6`` in the clone of
run full-3, on its final database with its SPEF at both corners, while
full-3's sign-off ran beside it. Two earlier starts were stopped by hand:
the first kept no flavour swap (a guard undid all 4,335 when the worst
slack moved from -72.7 to -75.0 ps, since mended), the second held the
scan enable on the port in its shift round (see run full-3's record).

The repair, with the stage's own lines::

    eco: start: slow corner, setup WNS -81.3 ps, TNS -3423.1 ps, hold WNS 22.6 ps, TNS 0.0 ps
    eco: start: fast corner, setup WNS 153.2 ps, TNS 0.0 ps, hold WNS -16.0 ps, TNS -382.6 ps
    eco: 25 port buffers
    [INFO RSZ-0048] Inserted 95 buffers in 71 nets.
    [INFO RSZ-0038] Inserted 116 buffers in 104 nets.
    eco: 7627 cells swapped to RVT
    eco: round 1, 3291 swaps undone, 4336 kept, setup WNS -75.0 ps
    eco: round 3, 0 swaps undone, 4335 kept, setup WNS -75.0 ps
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco: scan enable held at 13144 scan flops in shift
    eco: shift before hold repair: slow corner, setup WNS 816.2 ps, TNS 0.0 ps, hold WNS -128.3 ps, TNS -7780.8 ps
    [INFO RSZ-0032] Inserted 647 hold buffers.
    eco: shift after hold repair: slow corner, setup WNS 816.2 ps, TNS 0.0 ps, hold WNS 20.9 ps, TNS 0.0 ps
    eco: shift after hold repair: fast corner, setup WNS 907.4 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: estimated: slow corner, setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 20.9 ps, TNS 0.0 ps
    eco: estimated: fast corner, setup WNS 151.1 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
    eco: 1051 cells new, moved or resized, 1710 nets touched, 682 wires removed

On the estimate every timing miss of full-3 closes in both modes. The
detailed route, though, worked over the whole die again, and from a worse
start than full-3's own route::

    [INFO DRT-0199]   Number of violations = 57069.
    [INFO DRT-0267] cpu time = 03:47:13, elapsed time = 00:38:49, memory = 29658.33 (MB), peak = 31952.33 (MB)
    [INFO DRT-0199]   Number of violations = 9480.
    [INFO DRT-0267] cpu time = 04:14:05, elapsed time = 00:43:20, memory = 31519.77 (MB), peak = 33670.15 (MB)

The third round left 6,752 after 30 minutes more (full-3's own route: 38,725,
10,870, 9,888, then 1,221). At that pace the route would have needed about
two more hours, and with the final files and sign-off behind it would not
have ended before the session did, so it was stopped by hand in its fourth
round: no routed database, extracted timing or sign-off came from this
round.

What it decided: a round of this size (1,051 cells, 647 of them shift hold
buffers placed into a filled, routed layout) costs a full detailed route
here, so the repairs belong before routing. The port buffers now go in at
the clock-tree stage and the shift hold round into the global-route repair
(run gr-1); leakage swaps stay in the ECO stage, whose routing keeps the
wires of a cell whose flavour alone changed.

place-1: first global placement of the full design
==================================================

The first full synthesis (stash depth 16, 53,517 logic cells, 15,768 flops,
25 clock gates) was floorplanned at 286.1 x 177.1 um of core (290.5 x
181.4 um die, aspect 1.60), scan-swapped, stitched into 12 chains of 1,314
flops and placed timing-driven. No repair was run.

Tool lines::

    [INFO GPL-1002] Placed Cell Area             8934.9035
    [INFO GPL-1003] Available Free Area         26722.7780
    [INFO GPL-1014] Final placement area: 8934.90 (+5.99%)
    worst slack max -204.56

The first slack line is from the placer's own estimate. Timing read after
placement with the sign-off derates gave WNS -594 ps and TNS -529,650 ps.

Worst groups:

=============================== ========== ========= ==========================================
Group                           Worst (ps) Endpoints Cause
=============================== ========== ========= ==========================================
flow table internal             -594       906       update stage, turn-lag subtract and maximum
                                                     in series with the write select (30 levels)
slot phase to join, table,      -302       up to 700 one free-running phase flop fans out over
ring bridge                                          the die
table to join                   -301       201       memory read data straight into join
                                                     arithmetic on sweeper hand-offs
join to export                  -123       171       stamps to the queue memory's write data
``rec_ready`` to export         -58        81        500 ps budget and the fan-out of the input
``scan_in`` to scan flops       -261       2         scan inputs from the south edge to far chains
=============================== ========== ========= ==========================================

Diagnosis: the update loop was written with the subtract, compare and select
in one chain, and the phase flop was never replicated. Neither is within reach
of repair. Fix that followed: the update is restructured with the subtract and
compare side by side from registered inputs, the slot phase gets a local copy
in each unit, and the memory read data and the queue write data are
registered. The stash depth goes to 11 (see sizing-1).

Not run: repair, detailed placement, congestion.

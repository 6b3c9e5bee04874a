full-4: make signoff from a clean checkout, with the repairs before routing
===========================================================================

RTL 4abb197 (frozen again), flow of commit edb5e36. ``make signoff
THREADS=8 RECORD=1`` in a fresh clone with no build folder, started at
03:53. The clone was brought forward while the run went on, each time
before the stage that reads the changed files: to 6bf993a (leakage stage
margins) during the clock-tree stage, to bce6d0b (the clock tree check
reads the final SPEF) and to 322b89a (sign-off configuration and pending
list) during detailed routing. No stage that had run reads those files.

This record is written while the run is in detailed routing; the stages
after it and the sign-off are not yet known.

Changes from full-3
-------------------

- RTL: the arbiter's record select is decoded from its key select, so
  synthesis no longer merges two equal registers (design review P-9; run
  rtl-1 passed sign-off's rtl check on the new synthesis).
- Estimates carry 13% more capacitance on M2 to M7 (design review P-10),
  and global-route repair works to a 20 ps hold margin.
- Port buffers at the clock-tree stage and the shift hold round in each
  global-route repair round (run gr-1).
- A leakage stage after detailed routing: flavour swaps chosen on the
  extraction, no new route (run leakage-2, design review P-8).
- The floorplan keeps the outline of RTL freeze (design review P-11).

Stages so far
-------------

=============================== ============================================================
Stage                           Result
=============================== ============================================================
synthesis                       48,353 logic cells, 52,973 instances, 90 s
floorplan                       solved core 278.262 um wide, frozen 278.100 x 172.260 um;
                                die 282.420 x 176.580 um (aspect 1.599)
first start                     the solved outline: the grid's connectivity check failed
                                (PSM-0069 on VDD, 23 M4 shapes at x = 53.857 um); stopped
placement                       global 332 s, repair 85 s
clock tree and repair           203 port buffers, 1,199 hold buffers; setup +10.0 ps (SS),
                                hold +27.3 ps (SS) and +5.0 ps (FF); 63,467 instances
global route and repair         no overflow; before repair -425.9 ps at SS; round 1
                                -240.5 ps (2,215 func and 743 shift hold buffers, 32 slew
                                misses), round 2 -37.6 ps, round 3 +15.2 ps, no slew misses;
                                hold +43.2 ps (SS) and +20.0 ps (FF), shift hold +20.0 ps
                                (FF); 67,234 instances, 54%, SLVT 11.4%; 3,263 s
detailed route                  41,241, 10,700, 9,784, 1,335, 383, 173, 100, 82, 68, 59 after
                                the tenth round (07:57), in shorts and spacing at a few
                                places near x = 129, 150 and 199 um
=============================== ============================================================

The global route took 54 minutes against full-3's 21: each round's hold
buffers (func and shift, 20 ps) were routed again, and the first round
left 32 slew misses and -240.5 ps on the new route. The detailed route's
rounds took 25, 33, 25, 17, 7, 4, 4, 24, 11 and 11 minutes; full-3's
took 26, 34, 27, 16, 6, 4, 3, 3, 2, 4, 9, 3, 1, 1, 7 and 1 minutes from
the same point, so the last rounds here are slower on fewer violations.

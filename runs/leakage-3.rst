leakage-3: slew held in the leakage stage on full-4's routed layout
===================================================================

Flow of this commit's ``flow/leakage.tcl`` and ``flow/leakage_recovery.tcl``,
the stage's first session (``LEAKAGE_STEP=choose``) alone on run full-4's
routed database, 4 threads, in a scratch folder. No final files or power
check were made from it.

Why: run full-4's sign-off counted 60 pins over the 320 ps Liberty slew
limit at SS, none of them on the global route's estimate. Timing the same
routed database on the same extraction before and after the leakage stage's
swaps (one SS session each) separates the causes::

    before the swaps (route_detail.odb, the stage's extraction):  28 pins, 6 drivers
    after the swaps (full-4's final folder, sign-off's extraction): 60 pins, 16 drivers

The six drivers that miss before any swap are buffers on long nets
(``place10494``, a ``BUFx3`` driving 108 um at 369.1 ps; ``place12161``,
``place10211``, ``place10065``, ``place11921`` and the scan flop
``victim_head[38]``); the swaps to RVT made ten more drivers slow and made
the first six slower (395.1 ps at ``_54967_/A``).

Two changes to the stage: a leakage swap whose cell then drives a pin over
the slew limit is undone with the swaps that lost their setup margin, and
afterwards each driver of a pin still over the limit takes the next faster
flavour of the same cell (RVT to LVT, LVT to SLVT), which keeps the route,
unless hold through it falls under 5 ps at FF. The stage's lines::

    leakage: 12270 cells of L SL swapped to R
    leakage: round 1, 7418 swaps undone, 4852 kept, setup WNS -2.7 ps
    leakage: 5571 cells of SL swapped to L
    leakage: round 1, 2588 swaps undone, 2983 kept, setup WNS -1.7 ps
    leakage: round 1, 39 pins over the slew limit, 5 drivers made faster
    leakage: round 2, 35 pins over the slew limit, 0 drivers made faster
    leakage: 5 drivers made faster, 0 undone for hold under 5 ps, 35 pins over the slew limit left
    leakage: extracted, after the slew swaps: slow corner, setup WNS -1.7 ps, TNS -1.7 ps, hold WNS 24.0 ps, TNS 0.0 ps

Without the guard the same session counted 71 pins after the swaps. With it
the swaps add 11 pins to the 28 (7,835 swaps kept against full-4's 7,848),
and setup and hold stay where full-4's stage left them. The 35 pins left
hang on the six long nets whose drivers are already SLVT after the first
round: a flavour cannot mend them, a larger buffer can, which changes the
footprint and needs a route. The closing ECO round (run eco-4) resizes them.

What it decided: the guard and the slew swaps stay in the leakage stage,
and the ECO round runs after it in every pass.

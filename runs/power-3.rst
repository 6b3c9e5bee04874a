power-3: idle power with a stash entry that cannot return
=========================================================

The idle-to-full power check (``flow/gatesim/power_ratio.sh --hold-read``)
on run full-4's final layout (``final_fixed``, with its SPEF), once with the
workload's own idle window and once with the bench test ``idle_stash``
(``--workload "+test=idle_stash"``), 3 cores each, 11 to 12 minutes.

Why: the second reading of the plan (design review R2-1) asked for idle
power where the idle window opens on a stash entry whose two candidate
slots are both full, so that the sweeper's visit of that stash slot finds
no free candidate each time.

The test runs the workload's load window with the same stimulus, ages every
flow out, puts three live flows on one index pair (slots 166 and 200, so
one stays in the stash), sets TIMEOUT to 255 and waits the same 4,096-cycle
idle window. It checks afterwards that STASH_LEVEL is 1, that the displace
and park counters did not move, that each flow still holds its one packet
and, once all three close, that every record matches the scoreboard. A
scratch copy that closes one table flow before the window fails it
("STASH_LEVEL 0 at the end of the idle window, expected 1").

=================== ======================= ================== ======== ========= ======
Workload            Load window (ns)        Idle window (ns)   Idle     Load      Ratio
=================== ======================= ================== ======== ========= ======
``idle_stash``      3,448 to 19,832         90,205 to 94,301   2.019 mW 14.727 mW 13.71%
``workload``        3,448 to 19,832         21,844 to 25,940   2.081 mW 14.727 mW 14.13%
=================== ======================= ================== ======== ========= ======

Both pass the specification's 15%. The ordinary workload's idle window
already starts with all 11 stash entries unable to return, so each of its
16 steps takes an entry and parks it back (a simulation probe saw one take
and one park a step and no table write): the most that can happen, since
the sweeper visits one stash slot a step. The ``idle_stash`` window holds
one such visit. In both, the engine's carry gates open for the sweeper's
whole stash window in every step, since the take is decided too late in
the cycle to drive a gate, and the clock tree draws about 0.86 mW, 42% of
idle power. The difference in leakage between the two windows (0.702
against 0.686 mW) comes from the flops' states, so part of the 0.062 mW
gap is not activity.

What it decided: no design change for R2-1. The test has no bench run of
its own, since design.json holds the twelve runs that sign-off allows; the
power check takes it by ``--workload``.

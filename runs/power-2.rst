power-2: where idle power went, and the stash write bus
=======================================================

Gate-level workload run of the stitched netlist at SS (ideal clock), the
project's power check with a per-instance breakdown of the idle window
(21,844 to 25,940 ns) against the load window (3,448 to 19,832 ns).

Before the change (RTL 03c9623, memory models whose read data holds between
reads): idle 2.391 mW, load 9.056 mW, 26.4%. With the bench's memory models,
which scramble unread data, 3.341 and 13.165 mW, 25.4%. The scrambling adds
about 1 mW to idle that no SRAM makes, so the check now takes its activity
from the holding models.

Idle by unit, before the change:

=========================================== ========= ========================================
Part                                        Idle (mW) Main cause
=========================================== ========= ========================================
stash write bus, its select and the stash   1.37      selected by the slot phase, it changed
registers' data pins                                  every cycle between ``carry`` and
                                                      ``written6``
leakage (all units)                         0.59      4,191 SLVT cells leak 0.36 mW
join                                        0.19      leakage
insert engine                               0.14      leakage
arbiter, sweeper (free-running flops)       0.19
ring node and bridge                        0.09
=========================================== ========= ========================================

With the gate stopped, an ASAP7 flop's master latch is open, so data-pin
toggles still cost power (0.55 mW of the idle total came from data pins of
stopped flops). The bus now carries the carry only in the engine's park
window, known from flops (commit 6d078e6).

After the change, same check, same netlist stage::

    POWER RATIO PASS: standard-cell idle 1.087 mW, load 8.835 mW, ratio 12.31% (limit 15%), clock power an estimate until the tree is built

A tree adds more to load than to idle (measured on two trees: 0.48 to
0.64 mW idle, 2.2 to 3.2 mW load), so the ratio on the routed layout is
expected lower; the figure that counts is the final layout's (run full-1).

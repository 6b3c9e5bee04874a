leakage-4: leakage swaps in batches on full-7's routed layout
=============================================================

The leakage stage's first session (``LEAKAGE_STEP=choose``) alone on run
full-7's routed database, 4 threads, in scratch folders, with one, four and
eight batches; then, with eight batches, the leakage stage, the ECO round,
the setup swap and the final stage through make at 4 threads in a copy of
full-7's build folder, and the own checks on that final layout. Sign-off
did not run on this layout; run full-8 takes the same flow through it.

Why: run full-7's idle-to-full ratio read 15.27% against the
specification's 15% (idle 2.410 mW, load 15.780 mW). The standard cells
leaked 646 uW at SS in both windows alike, so 51 uW less leakage brings
the ratio from 15.27% to 15.0%. The stage's lines on full-7 showed where
leakage was left::

    leakage: 12647 cells of L SL swapped to R
    leakage: round 1, 7381 swaps undone, 5266 kept, setup WNS -15.3 ps
    leakage: 5398 cells of SL swapped to L
    leakage: round 1, 2077 swaps undone, 3321 kept, setup WNS -14.6 ps

Every candidate with twice the margin was swapped at once, so the cells
of one path lost their room together and were undone together, though
part of them could have kept the slower flavour.

Trials
------

The leakage saved is the change of the swapped cells' SS leakage, the
plain mean of each cell's leakage states in the Liberty files.

======= ====== ========== ========== ============ =========== ========
Batches Swaps  RVT kept   SLVT to    Leakage      Setup WNS   Session
                          LVT kept   saved at SS  after (ps)
======= ====== ========== ========== ============ =========== ========
1       8,580  5,261      3,319      186.6 uW     -14.6       118 s
4       11,680 8,946      2,734      262.2 uW     -14.4       382 s
8       11,933 10,169     1,764      269.1 uW     -14.2       709 s
======= ====== ========== ========== ============ =========== ========

The setup slack before the swaps was -15.3 ps; the swaps keep 20 ps on
each RVT cell and 10 ps on each LVT cell, as before. With more cells in
RVT, fewer SLVT cells are left for LVT. The stage now deals the first
list of candidates into eight interleaved batches, each swapped and
checked with the earlier batches in place (commit 467c774).

Through the final stage
-----------------------

================== ======================================================
Stage              Result
================== ======================================================
leakage            11,933 swaps, 841 s for both sessions
ECO round          setup -18.8 ps before it (full-7: -18.2 ps); 27 cells
                   new, moved or resized (23 shift hold buffers), 61 nets
                   touched; the incremental global route of 29 nets left
                   an overflow of two (one gcell edge on M2, one on M4)
                   and stopped the stage with GRT-0116
ECO round, again   the incremental global route allowed to end with
                   overflow (commit 370a719); the detailed route left no
                   violation; 1,180 s of routing
setup swap         -8.2 ps on the extraction before it, 25 cells made
                   SLVT, +10.1 ps after, hold +6.9 ps at FF
final              64,707 routed signal nets, all in the SPEF
================== ======================================================

The own checks (``make own-checks``) on that final layout all pass:

================================ ==========================================
Check                            Result
================================ ==========================================
idle-to-full ratio               14.37% (idle 2.228 mW, load 15.509 mW);
                                 full-7: 15.27% (2.410 and 15.780 mW)
idle, by group (uW, full-7)      combinational 456.8 (638.4), of it leakage
                                 230.8 (396.6); clock 1,422.3 (1,422.4);
                                 sequential 349.9 (349.7)
clock tree, with the SPEF        clk 347.4 ps insertion, 69.6 ps skew;
                                 ring_clk 209.1 and 39.2 ps
SLVT share                       1.7% of 63,752 instances (full-7: 3.9%)
banned cells, floorplan and      pass
chains, scan shift simulation,
four-state reset
================================ ==========================================

The power report's combinational leakage fell by 165.8 uW, twice what the
trials' Liberty sum gives over full-7's stage (82.5 uW, taken as a plain
mean of each cell's leakage states); that difference was not analysed.
The clock's power did not change, since the stage leaves clock cells in
their flavour.

What it decided: the leakage stage swaps in eight batches, and the ECO
round's incremental global route may end with overflow, which the
detailed route mends. Both are in run full-8.

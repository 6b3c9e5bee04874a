leakage-2: the leakage stage on full-3's routed layout
======================================================

Flow of commits b973f82 and 6bf993a, ``flow/leakage.tcl`` alone on run
full-3's routed database (``route_detail.odb``), 4 threads, in a scratch
folder; then ``flow/final.tcl`` and the idle-to-full power check on the
result. Two trials: RVT swaps with a 30 ps margin (b973f82), and RVT swaps
with 20 ps followed by SLVT to LVT with 10 ps (6bf993a). It decided the
stage's margins for run full-4.

Why: run full-3 missed the power ratio at 15.96%, and the ECO stage's swaps
(run eco-3) never reached a routed layout, since its detailed route
reworked the whole die. The stage swaps flavours only, which keeps every
wire, and needs no detailed route.

The stage's own timing of the extraction equals sign-off's on full-3 (setup
-81.3 ps at SS, hold -16.0 ps at FF)::

    leakage: extracted, before the swaps: slow corner, setup WNS -81.3 ps, TNS -3423.1 ps, hold WNS 22.6 ps, TNS 0.0 ps
    leakage: extracted, before the swaps: fast corner, setup WNS 153.2 ps, TNS 0.0 ps, hold WNS -16.0 ps, TNS -382.6 ps

First trial, RVT with 30 ps::

    leakage: 6992 cells swapped to RVT
    leakage: round 1, 2264 swaps undone, 4728 kept, setup WNS -81.5 ps
    leakage: round 2, 5 swaps undone, 4723 kept, setup WNS -81.5 ps
    POWER RATIO PASS: standard-cell idle 2.163 mW, load 14.421 mW, ratio 15.00% (limit 15%)

Second trial, RVT with 20 ps, then SLVT to LVT with 10 ps::

    leakage: 8083 cells of L SL swapped to R
    leakage: round 2, 6 swaps undone, 4243 kept, setup WNS -81.5 ps
    leakage: 3589 cells of SL swapped to L
    leakage: round 1, 1967 swaps undone, 1622 kept, setup WNS -81.5 ps
    leakage: extracted, after the swaps: fast corner, setup WNS 154.5 ps, TNS 0.0 ps, hold WNS -14.3 ps, TNS -117.9 ps
    POWER RATIO PASS: standard-cell idle 2.057 mW, load 14.279 mW, ratio 14.41% (limit 15%)

The first trial met the limit only at its edge; the second leaves 0.59
points and is the stage's setting. A smaller margin swaps more cells at
once, and more of them are undone, since each swap also loads its
neighbours' paths. Setup moved by 0.2 ps and hold at FF improved, as the
slower cells add delay. Sign-off has not run on either trial's layout.

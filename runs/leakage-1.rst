leakage-1: flavour swaps by slack on full-2's final layout
==========================================================

Flow of commit aee9f90, ``recover_leakage`` of
``flow/leakage_recovery.tcl`` with a 30 ps margin, alone, on full-2's final
layout with its SPEF at both corners, 4 threads; the database was written to
a scratch folder, and the power check ran on it with full-2's SPEF (a swap
keeps footprint and pins, so the wires and their parasitics stay). It was
judged before the ECO stage takes it up.

Why: in full-2's idle window, leakage was 0.92 mW of the 2.38 mW of
standard-cell power at SS (combinational cells 0.69 mW), and the ratio
missed its limit at 15.42%.

The first trial read pin slacks as seconds, so every SLVT and LVT logic cell
was a candidate; the timer then read the worst slack 4.3 ns off after
thousands of incremental changes, while a full timing of the same state
read -393.6 ps. The procedure now reads pin slacks in ps and times afresh
in each round::

    leak: start: slow corner, setup WNS -114.9 ps, TNS -20990.4 ps, hold WNS 15.7 ps, TNS 0.0 ps
    leak: 5607 cells swapped to RVT
    leak: round 1, 1069 swaps undone, 4538 kept, setup WNS -114.8 ps
    leak: round 2, 2 swaps undone, 4536 kept, setup WNS -114.8 ps
    leak: round 3, 0 swaps undone, 4536 kept, setup WNS -114.8 ps
    leak: after: slow corner, setup WNS -114.8 ps, TNS -21194.2 ps, hold WNS 15.6 ps, TNS 0.0 ps
    leak: after: fast corner, setup WNS 115.8 ps, TNS 0.0 ps, hold WNS -6.7 ps, TNS -23.5 ps

Standard-cell power in the workload's windows, from the power check on the
swapped database (mW, SS):

============== ========== ============= ========== ==========
Window         Sequential Combinational Clock      Total
============== ========== ============= ========== ==========
idle, before   0.341      0.909         1.132      2.381
idle, after    0.341      0.735         1.132      2.207
load, before   4.616      6.849         3.978      15.443
load, after    4.617      6.627         3.978      15.221
============== ========== ============= ========== ==========

The check's line::

    POWER RATIO PASS: standard-cell idle 2.207 mW, load 15.221 mW, ratio 14.50% (limit 15%)

Combinational leakage fell from 0.688 to 0.518 mW in the idle window. TNS
grew by 204 ps on paths beside swapped cells (their input loads), so the
ECO stage runs the swaps ahead of its setup repair. Clock-tree cells keep
their LVT flavour: every net of the tree carries the CLOCK type (1,869 of
1,872 nets with clock names; the other three are gate enables).

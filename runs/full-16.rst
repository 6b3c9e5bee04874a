full-16: a full pass on the RTL of the sweeper's cycle-5 term, stopped in the ECO round
=======================================================================================

``make gds views THREADS=8`` from the synthesis on, with the RTL of commit
f8620a3 (the sweeper's cycle-5 term compares the location that a lookup
chose, design review R3-4) and the flow of commits 40663ee, fe8a15f and
92999bf: shift budgets with ``scan_en`` held behind the port only
(design review P-23), repeater nets named apart at the tree stage (P-22)
and long leaves cut until no part spans more than 80 um (P-21).

Why: the RTL changed after run full-15, and rows R3-1 to R3-4 need one
new full pass.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
synthesis      139      53,471 instances, 48,518 logic cells, area 23,159 um2
placement      779      global and detailed
clock tree     1,093    95 leaf cuts (no leaf over 80 um), 181 leaf moves,
                        68 trunk cells made SLVT; balance 270.5 to 330.2 ps
                        on its estimate; after repair -18.9 ps setup at SS,
                        +4.9 ps hold at FF; no net named like an instance
global route   2,731    no overflow; +14.2 ps setup at SS, +20.0 ps hold at
                        FF; clk 278.4 to 351.3 ps on the route's estimate
detailed route 2,374    0 violations, 36 min, 4 h 18 min of CPU, 16.1 GB at
                        its peak; 967,646 um of wire, 886,287 vias
leakage        1,122    +16.0 ps setup at SS and +3.6 ps hold at FF before
                        the swaps; 12,234 swaps; the register clock trim
                        read clk's latest register at 339.3 ps; +10.2 ps
                        setup after
ECO            --       failed (FLW 403), below
============== ======== =====================================================

The leakage stage's first start stopped with FLW-0505: Tcl list parsing
took the backslashes out of tree buffer names such as ``g_entry\[1\]`` in
the swap list. The leakage and setup swap stages now split each line of
their lists on blanks (commit 92999bf), and the second start passed.

ECO round
---------

The round changed 14 cells (two slew buffers, setup repair), touched 25
nets and removed 11 wires. Its route stopped in the first round with::

    [ERROR DRT-1231] Pin u_flow_table.flow6\[114\]$_DFF_P_/SE does not have access point

on a scan enable net that the round had not touched. The script then
removed that net's wires and routed again in the same session, as it had
since run eco-1. That route began with 202 violations, the stopped
route's, and ended on the same 202 after 20 rounds (99 shorts, 66
end-of-line keep-outs, 16 spacing, 14 cut spacing, on M2 to M7 across the
middle of the core), so the stage failed with FLW 403.

The round was then repeated on a copy of this run's leakage database at
six threads. The same DRT-1231 came, and three more routes in the same
session after every net that the report named had lost its wires (102
nets) ended each time on the same 202 boxes. A new session that read the
database saved before the route, with only the scan enable net unrouted,
routed clean (399, 14, 11 and 2 violations, then 0) in 15 minutes. The
ECO round now saves that database and repeats its route in a new session
after a DRT-1231 (commit 7a38b6b, design review P-24).

Not run
-------

The setup swap, final, GDS and views stages, sign-off and the own checks.
The RTL changed again before the next pass (design review R3-5), so this
layout was not finished.

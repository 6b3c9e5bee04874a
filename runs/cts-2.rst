cts-2: tree settings and the gate enable paths
==============================================

Tree-only trials on the place-3 database (before the gate enable change),
each building the tree with the approved LVT buffers, macros taken off,
then reading the clock arrival at every register clock pin at SS with
placement parasitics, grouped by the clock gate that feeds it (script
kept out of the flow; the stage uses the chosen settings).

=============================== =========== =========== ===========
Tree settings                   Earliest    Latest      Spread
=============================== =========== =========== ===========
clusters of 25 within 40 um     296 ps      409 ps      113 ps
same, balance_levels            296 ps      409 ps      113 ps
same, no insertion delay        199 ps      443 ps      244 ps
clusters of 40, own diameter    306 ps      424 ps      118 ps
clusters of 50 within 60 um     314 ps      406 ps      92 ps
builder's own clustering        337 ps      397 ps      60 ps
own clustering, gates moved to
the centroid of their sinks     327 ps      437 ps      110 ps
=============================== =========== =========== ===========

The builder's own clustering was kept. Moving the unit gates to their sinks'
centroids made the spread worse, so the gates stay where placement put them:
the table's gates 40 to 75 um from the west core edge and 50 to 65 um above
the south edge, the join and export gates near x = 220 um. That is not the
plan's core centre; the plan's placement of the gates was not tried.

The tree's depth: from the clock port (45 ps with the port's driving cell)
three buffers reach the 20 gates, and each large gated branch (500 to 2,000
registers) has five more levels of about 25 ps. The 158 free-running
registers are balanced to the gated branches by eight delay buffers at the
root, so the gated branches set the insertion delay of about 400 ps.

The same trials showed why the first tree failed setup. On every tree the
gate enable checks of the stash entries, the carry register and the join
failed by 220 to 300 ps, while the worst register-to-register path missed by
about 35 ps. Tool lines (clusters of 25)::

    u_flow_table.u_stash.g_entry[2].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1061.66 1359.99 -298.33 (VIOLATED)
    u_join.u_clock_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1063.80 1324.91 -261.11 (VIOLATED)
    u_flow_table.u_engine.u_carry_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1062.87 1289.14 -226.28 (VIOLATED)
    u_join.input_forward[229]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1258.31 1292.17  -33.86 (VIOLATED)

The stash gate's enable path runs from the stash read select through the
640-bit read mux and the sweeper's take decision (about 990 ps from the
launching clock); the join's from the key memory's read data through the
sweeper's idle decision. A gate sits about 200 ps earlier on the tree than
the registers it feeds, so no tree could meet these. The RTL therefore
changed (commit 03c9623): the join and carry gates open on the sweeper's and
engine's hand-off windows, known from flops, and the stash valid bits moved
to the free clock so that each entry's gate opens on writes only.

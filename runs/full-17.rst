full-17: a full pass on the RTL of rows R3-1 to R3-5
====================================================

``make gds views THREADS=8`` from the synthesis on, with the RTL of commit
e3e5609 (a new flow bound for the stash marks no stash slot in its cycle
5, design review R3-5) and the flow of commit e3e5609 up to the leakage
stage. The ECO round ran three times, with the flow of commits 7a38b6b,
d88f397 and 441bb17, and the later stages with 441bb17.

Why: the RTL changed after runs full-15 and full-16, and rows R3-1 to
R3-5 need one new full pass.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
synthesis      104      53,336 instances, 48,722 logic cells, area 23,134 um2
placement      1,029    floorplan, scan, grid, global and detailed
clock tree     1,016    3 leaf cuts, 50 leaf moves, 40 repeaters; balance
                        289.6 to 349.2 ps on its estimate; after repair
                        +8.0 ps setup at SS, +5.0 ps hold at FF; no net
                        named like an instance
global route   4,412    no overflow; before repair -213.3 ps at SS (+75.8
                        at FF); three rounds of repair to -35.6 ps at SS,
                        +19.1 ps hold at FF
detailed route 2,459    0 violations, 38 min, 4 h 13 min of CPU, 16.4 GB at
                        its peak; 962,143 um of wire, 894,247 vias
leakage        1,182    -29.4 ps setup at SS and +4.1 ps hold at FF on the
                        extraction before the swaps; 12,335 swaps; the
                        register clock trim took clk's latest register
                        from 365.0 to 340.0 ps (50 tree cells), the macro
                        trim changed nothing; -29.5 ps after
ECO (third)    2,007    13 wire buffers, 8 useful skew buffers, repair;
                        route 2,298, 143, 88, 17, 17 violations, then 0
setup swap     436      on its extraction -4.9 ps setup at SS, +1.6 ps
                        hold at FF; the clock trim took clk's latest
                        register from 361.5 to 342.9 ps (40 swaps) and
                        shift hold to +2.8 ps; one cell made SLVT; -4.8 ps
final, GDS,    --       the final files and GDS in 264 s; the views
views                   running when this record was written
============== ======== =====================================================

The global route's estimate lay far from the tree stage's: the tree ended
at +8.0 ps at SS, and the route's estimate read -213.3 ps before repair.
The worst path after the repair ran from ``u_flow_table.u_key_way1.u_macro``
(clocked at 316.7 ps on the estimate) through the key compare into
``u_flow_table.view5[39]`` (267.1 ps), all SLVT. The detailed route was
started at -35.6 ps, since its repair had not converged further in three
rounds and the setup swaps and the ECO round come after it.

ECO round
---------

The first start (commit 7a38b6b) routed clean and then stopped with
``invalid command name "unrouted_db"`` at line 352 of ``flow/eco.tcl``:
the script had been edited while the session ran, and the session read
the edited file. The second (commit d88f397, useful skew) gave 19 useful
skew buffers on 15 leaf nets and met setup on its estimate (+7.3 ps at
SS); the setup swap stage's extraction after it read -21.1 ps at
``u_flow_table.view5[20]``, whose path crosses ``net8065``, 65 um from a
``BUFx12f`` to one OR3 load, at 35.9 fF with 82.9 ps of wire delay and
248.5 ps of slew at the load; the round's repair had worked on estimated
cells upstream of it. Its views were stopped. The third (commit 441bb17)
first put a buffer halfway on each of 13 wires of missing paths that took
more than 40 ps (41.3 to 75.0 ps) and then gave 8 useful skew buffers,
after which its estimate read +0.3 ps at SS; its setup repair (margin
10 ps) then made 65 resizes, 3 buffers and 13 pin swaps and left -3.0 ps
on the estimate. Its route needed no second session.

Final paths
-----------

On the final extraction (a probe after the run, OpenSTA at SS)::

    u_flow_table.image5[589]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1201.12 1205.96   -4.84 (VIOLATED)
    u_flow_table.view5[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1237.33 1240.60   -3.27 (VIOLATED)
    u_flow_table.view5[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1220.49 1222.85   -2.36 (VIOLATED)
    u_flow_table.view5[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  1254.84 1256.97   -2.13 (VIOLATED)
    u_flow_table.view5[34]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)   1241.35 1242.24   -0.89 (VIOLATED)

Each starts at a key memory's read (its clock at 283.9 ps) and ends on a
register clocked about 27 ps earlier. On the worst, ``_71527_`` (AO221x2)
drives 28.1 fF with 167.3 ps of slew into ``_71528_``, which takes
84.0 ps.

Sign-off, as far as it had run
------------------------------

``make views-copy``, then ``signoff run signoff/fulvetta_fpe.toml -j 12
--out build/signoff/full --record`` from 20:08, beside ``make
own-checks``. By 20:40 one check had failed::

    FAIL  slack        35 of 36 items passed, 826 s
            fail setup/func/SS: -0.004837 ns (at least 0), u_flow_table.u_key_way1.u_macro/rd_out[74] to u_flow_table.image5[589]$_DFF_P_/D; 5 of 28032 endpoints miss, by 0.01348 ns in all

and at 30 minutes a second::

    FAIL  clocks       14 of 16 items passed, 1848 s
            fail slew/func/TT: 135.58 ps (at most 60), u_ring_node.ring_out_data[3]$_DFF_P_/CLK; 1 of 13244 pins over
            fail slew/shift/TT: 135.58 ps (at most 60), u_ring_node.ring_out_data[3]$_DFF_P_/CLK; 1 of 13244 pins over

The setup misses are the five endpoints of the flow's extraction above, to the
tenth of a picosecond. Hold reads +2.8 ps at FF in both modes; the shift
hold of ``scan_out[0]`` that run full-15 missed now passes, with the
reference registers of design review P-23. Passed by then: lock, rebuilt
(13 of 13 against the copied views), design, size, structure, placement,
bench (16 of 16), coverage, equiv, crossings, lvs, grid, electrical,
parasitics, corners, mutants (survivors 18 and 97, as before), rtl,
power, ir, routing, macros, exceptions, constrained, sdc, drc, gatesim
(24 of 24) and goals. The faults and record checks had not ended at
22:00. The clock slew miss is
on a ``ring_clk`` register, whose tree read 218.3 ps of insertion here
against 170.1 ps in run full-15. A probe on the final extraction at SS
(after the run) reads that pin at 137.8 ps of slew, driven straight
from ``clkbuf_2_3__f_ring_clk`` (``BUFx16f``, already SLVT, eight loads,
35.8 fF) over 45.5 ps of wire, so the clock trims had no faster flavour
to give. The tree stage cuts only leaf nets whose loads are all
registers, and this net also drives buffers; that this is why it was
left long is read from the script, not tested.

Own checks by then: banned cells, SLVT share, floorplan and chains,
scan shift simulation and the clock tree pass (clk 342.9 ps of insertion
and 73.1 ps of skew at SS, ring_clk 218.3 and 57.5 ps); the clock edge
check fails on the same setup miss (func at SS, -4.84 ps), and passes in
shift and at FF (hold +2.77 ps). The idle-to-full power ratio, the
four-state reset and the one-slice top (3,958 port paths, none more
optimistic than flat) pass; the ratio's printed line was overwritten by
the next check, and its formula on the window reports gives 13.45%
(idle 2.128 mW, load 15.816 mW).

Not done: the committed views stay run full-15's, since this layout
does not pass.

Experiment
----------

A copy of the ECO round at four threads on this run's leakage database,
with a useful-skew margin of 10 ps and the setup repair run only below
10 ps and without pin swaps, reached +2.6 ps at SS on its estimate
(+0.3 ps before the repair), routed clean, and read -15.0 ps at SS on
the setup swap stage's extraction (-10.9 ps after its swaps), worse than
the committed round's -4.9 ps. Its first start was ended by the kernel
for memory beside sign-off. It was not committed: the round's estimates
of its own changes read 2 to 28 ps kinder than the extraction, so the
next pass should move the key memories' clock rather than lean on the
ECO round.

full-15: the clock tree again, from the tree stage on
=====================================================

``make gds views THREADS=8`` in the project's checkout, on run full-14's
build folder, from the clock tree stage on: the RTL of commit fdcee06 and
the flow of commit be698ae (tree stage, leakage stage), then commit
866651d (setup swap stage). The stages before the tree kept run full-14's
databases, since none of their inputs changed. Then ``make views-copy``,
``signoff run signoff/fulvetta_fpe.toml -j 12 --record`` and
``make own-checks``.

Why: run full-14's tree missed the specification's insertion and skew
limits after routing (385.4 and 112.0 ps against 350 and 80), and
sign-off's clocks check failed on clock slew at TT and on the skew of
the port registers (design review P-21).

Cause read on run full-14
-------------------------

Arrivals of every clk register on run full-14's final layout, read with
the final extraction and with three estimates of the same layout:

============================== ========== ========== ==================
Wires                          latest     earliest   pins after 350 ps
============================== ========== ========== ==================
extraction                     385.4 ps   273.4 ps   151
placement estimate (M5)        347.2 ps   291.3 ps   0
global route estimate          388.3 ps   296.0 ps   670
============================== ========== ========== ==================

The placement estimate lay 6.3 ps late on the mean but up to 46 ps early,
on the branches behind the gate drivers' single-load wires of 86 to
142 um: the routed wire after ``clkbuf_gate_driver_37`` (110 um) carried
35.7 fF and 3.26 kohm, against 21 fF and 2.1 kohm on the estimate, and
its load saw 183 ps of slew against 75. The global route's estimate was
never early, and late by 17 ps on the mean. The 68.0 ps of clock slew at
TT came from one leaf, ``clkbuf_2_0_0`` of the victim_reverse gate, which
the tree builder had placed 22 um outside its twelve registers' box, so
that its wire ran 3.4 kohm on M2 and M3.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
clock tree     898      65 leaf buffers moved to their sinks' centre, 48
                        repeaters on wires over 80 um; the balance ended at
                        286.2 to 342.1 ps on its estimate (full-14: 291.7 to
                        346.5); after repair +10.0 ps setup at SS, +5.0 ps
                        hold at FF
global route   3,399    no overflow; +5.0 ps setup at SS, +20.0 ps hold at
                        FF; clk's latest register 374.1 ps and skew 78.6 ps
                        on the route's estimate (full-14: 388.3 and 92.3)
detailed route 3,409    0 violations after 8 rounds, 53 min, 5 h 42 min of
                        CPU, 17.0 GB at its peak; 988,074 um of wire
leakage        1,249    on the extraction before the swaps -21.6 ps setup
                        at SS and -3.4 ps hold at FF; 12,327 swaps; the
                        register clock trim read clk from 346.4 to 338.7 ps
                        with 11 swaps (on a SPEF with lost nodes, below);
                        after the setup swaps +10.1 ps setup
ECO            1,352    16 cells new, moved or resized, 32 nets; +10.1 ps
                        setup at SS and +4.1 ps hold at FF in both modes on
                        its estimate; its route 0 violations
setup swap     518      48 nets named apart from instances; on the new
                        extraction -2.2 ps setup at SS, +2.2 ps hold at FF,
                        shift hold -1.1 ps at FF and clk's latest register
                        351.9 ps; the clock trim 9 swaps to 339.7 ps and 2
                        for shift hold to +2.0 ps; 76 cells made SLVT for
                        setup, +3.5 ps at SS
final, GDS,    1,100    the views as Liberty pairs, 13 files; the picture
views
============== ======== =====================================================

The first start of the tree stage placed a repeater only on the
straight line from driver to load or over either corner, and left 9 cuts
out where those points lay on macros, among them the gate driver wires
across the macro row that had been the latest in run full-14; it was
stopped at the global route and the stage searches the whole box since.
The make that ran the detailed route was stopped during the route, to
change the leakage stage's inputs; the route's own session ran on, and
its stamp was then written by the stage script with the command left out
(``flow/stage.sh`` over the same inputs), so that the route did not run
twice.

Lost SPEF nodes
---------------

The tree stage names each repeater's net like the repeater
(``clock_repeater_N``). A SPEF node of such a net (``clock_repeater_20:8``)
reads as a pin of the instance, and OpenSTA dropped those nodes
(``STA-1652``, more than a thousand times in each read) in the leakage
stage, the ECO round and the first start of the setup swap stage. The
final layout of that start read clk's latest register at 338.7 ps, and
at 351.9 ps with the nets renamed and extracted again; the ECO round's
shift hold repair had seen +4.1 ps where the new extraction read -1.1 ps
(``desc_data`` into ``u_ingress.pkt_data`` at FF). The setup swap stage
now renames the nets and trims the tree with guards on its own
extraction (commit 866651d); the leakage stage and the ECO round of this
run still read the broken networks (design review P-22).

Sign-off
--------

``signoff run signoff/fulvetta_fpe.toml -j 12 --out build/signoff/full
--record`` after ``make views-copy``, from 05:04, beside the own checks.
Two checks failed::

    FAIL  slack        35 of 36 items passed
            fail output_hold/shift/FF: -0.000693 ns (at least 0), u_ring_node.counter_copy[112]$_SDFFE_PN0P_/QN to scan_out[0]; 1 of 287 endpoints miss, by 0.000693 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 61.364 ps (at most 60), u_join.input_valid$_SDFF_PN0_/CLK; 1 of 13244 pins over
            fail slew/shift/TT: 61.364 ps (at most 60), u_join.input_valid$_SDFF_PN0_/CLK; 1 of 13244 pins over

The shift hold path runs from the last flop of chain 0 through eight
``BUFx2`` to ``scan_out[0]``, 223.8 ps at FF; the required time counts from
the top SDC's reference register at ``clk``'s mean arrival,
``u_flow_table.u_engine.carry_forward[10]`` at 174.5 ps, plus 50 ps of
hold uncertainty between the clocks. The flow's final shift SDC takes
``u_flow_table.u_arbiter.write_enable[4]`` (162.0 ps at FF) as that port's
reference instead, and with it OpenSTA reads the same path at +11.8 ps
on the final extraction (a probe after the run); the setup swap stage's
own session read +2.0 ps with the reference it chose. The slew pin hangs on the far copy of a cut leaf of the
join unit's third gate part; the trims read less than 60 ps there at SS.

Every other check that had finished passed: lock, rebuilt (13 of 13
against the copied views), design, size, structure, bench (16 of 16),
placement, coverage, equiv, crossings, grid, lvs, electrical, parasitics,
corners, rtl, power, constrained, exceptions, sdc, macros, mutants
(survivors 18 and 97, as in run full-14), ir (1.63% on VDD, 0.97% on
VSS), routing, drc and gatesim (24 of 24). The port-register skew that
run full-14 missed passes. The faults check was still building its
gate-level simulation, and the record had not been written, when this
record was written at 06:15, so ``runs/signoff.csv`` keeps run full-12's
figures and no verdict line is quoted.

============================ ==================== ====================
Figure                       full-14              full-15
============================ ==================== ====================
setup at SS                  +10.2 ps             +3.5 ps
hold at FF, shift            +1.7 ps              -0.69 ps
hold at FF, func             +5.3 ps              +2.2 ps
IR drop, VDD and VSS         1.73%, 1.01%         1.63%, 0.97%
SLVT share                   0.9% of 65,347       1.3% of 64,730
============================ ==================== ====================

Own checks
----------

``make own-checks`` on the final folder, beside sign-off; the one-slice
top and the four-state reset also by their own targets while the loop
waited on the power ratio's gate-level build. The make's own output went
to ``build/own_check.log``, the file that the loop writes each check's
output to, so the first start lost its lines and was stopped and started
again into another file; the power ratio's printed line was still lost
to the next check.

=================================== ===========================================
Check                               Result
=================================== ===========================================
banned cells, SLVT share            pass (1.3% SLVT)
floorplan and chains                pass
clock tree                          pass: clk 339.7 ps insertion, 66.6 ps skew;
                                    ring_clk 170.1 and 31.2 ps
clock edge                          pass in both modes at SS and FF: clk 329.7
                                    ps and 66.6 ps at an ideal edge at SS, 51.9
                                    ps skew at FF; hold +2.23 ps at FF
scan shift simulation               pass
idle-to-full power ratio            pass, 13.79% (idle 2.157 mW, load 15.638
                                    mW; full-14: 13.19%), by the check's
                                    formula from its window reports, since
                                    its printed line was overwritten (below)
four-state reset                    pass
one-slice top                       pass, 3,958 port paths, views 0.99 to 1.30
                                    ps below flat
=================================== ===========================================

Not run: ``make report-trunk`` and a release run. The layout is not
released.

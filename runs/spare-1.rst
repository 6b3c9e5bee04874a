spare-1: spare cells placed before the tree
===========================================

``flow/place_detail.tcl`` with ``flow/spare_cells.tcl`` on run full-4's
repaired database (``repair.odb``), 2 threads, in scratch folders, then the
constraint check in both modes, and for the third trial the final stage's
supply check; the clock-tree trials of run cts-5 from spare-2 on start from
these placements.

================ ====================================================== =====================================================
Trial            Spare flop                                             Result
================ ====================================================== =====================================================
spare-1          clock tied low with the inputs, all cells don't-touch  76 groups, 760 cells, 90.9 um2 (0.97% of 9,398.0 um2
                                                                        of logic cells); the constraint check failed: 76
                                                                        unconstrained endpoints, each spare flop's CLK
spare-2          clock of the nearest scan flop, the flop not           constraint checks clean in func and shift; the tree
                 don't-touch                                            builder took the flops as sinks (trial spare-2 of
                                                                        run cts-5)
spare-3          spare-2, supplies connected before don't-touch         0 unconnected supply pins; in spare-2 the final stage
                                                                        had stopped on 1,520 (FLW-0103), since the grid's
                                                                        connection rules skip a don't-touch cell
================ ====================================================== =====================================================

The stage's own line::

    spare_cells: 76 groups of 10 cells and a tie cell, 760 cells, 90.9 um2, 0.97% of 9398.0 um2 of logic cells

Most spare flops land on a gated unit's clock, so they stop with their
neighbours in the idle window; the places of the groups are in the plan
(Spare cells). Sign-off's equiv, rtl and structure checks passed on trial q
of run cts-5, whose placement holds them; its other checks have not run on
a layout with them.

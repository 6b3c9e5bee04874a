cts-4: tree builder settings against the clock tree's outliers
==============================================================

Flow of commit 6bf993a, the clock-tree stage's script up to the built tree
(macro clock pins off, the same buffers and clustering), on run full-4's
placed database, 4 threads, in a scratch folder, with one added setting of
``clock_tree_synthesis`` each time. Arrivals of the rising edge at the
12,635 register clock pins of ``clk`` at SS, on placement estimates, with
the estimates' 13% more wire capacitance of run full-4.

Why: on run full-3's final layout, extracted, the tree missed its limits
at 419.1 ps of insertion and 134.8 ps of skew; the latest register sat
behind a gated-tree net whose wire to a leaf buffer 110 um away cost
145 ps, and the free registers were held back by delay buffers to match.

=========================================== ======= ======== ===== ===== ===== ==========
Setting                                     Latest  Earliest Skew  1%    99%   Tree cells
=========================================== ======= ======== ===== ===== ===== ==========
as in the stage                             463.8   341.0    122.8 357.4 426.0 1,826
``-distance_between_buffers 60``            457.2   323.9    133.3 343.4 413.2 1,710
``-balance_levels``                         463.8   341.0    122.8 357.4 426.0 1,826
both                                        457.2   323.9    133.3 343.4 413.2 1,710
=========================================== ======= ======== ===== ===== ===== ==========

The latest register in every trial was ``u_flow_table.u_arbiter.write_enable[2]``
and the earliest ``u_flow_table.u_engine.victim_forward[210]``. Buffers
along the tree's long wires moved every arrival about 13 ps earlier and
widened the spread; level balancing changed nothing. Between the first and
the last percent the arrivals lie within about 70 ps, so the skew is set by
a few branches at either end, not by the tree as a whole. Neither setting
went into the stage. These are estimates: the extraction of full-3 read
16 ps more insertion and 17 ps more skew than its placement estimate.

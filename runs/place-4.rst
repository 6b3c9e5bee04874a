place-4: global placement at a target density of 0.45
=====================================================

This commit's ``flow/place_global.tcl`` with the target density 0.45 in
each pass, on run full-4's grid database (``pdn.odb``), 6 threads, in a
scratch folder beside other runs, against full-4's own global placement at
0.60 (8 threads). Cell area per 10 um bin of the core outside the macros,
288 bins, from a script over the database.

Why: run route-2 found the detailed route's slow late rounds in bins of 55
to 76% cell density, near the grid's via stack columns, while the mean over
the rows was 38% and the southern rows were nearly empty.

=============== ===== ====== ====== ====== ====== ============== ========== ===========
Placement       Mean  Median 90%    99%    Max    Bins over 60%  WNS (ps)   TNS (ps)
=============== ===== ====== ====== ====== ====== ============== ========== ===========
full-4, 0.60    30.2  42.0   59.3   63.1   63.5   25             -73.8      -6,682
0.45            30.2  37.9   46.0   48.5   50.1   0              -68.9      -4,301
=============== ===== ====== ====== ====== ====== ============== ========== ===========

After full-4's tree, repairs and global route the same bins read a 90th
percentile of 68.4% and a maximum of 79.5% (72 bins over 60%), 15 to 18
points above placement. The lower target spreads the dense middle without
a cost in placement timing (the two ran at different thread counts, so the
slack figures compare only roughly); its effect on the detailed route's
rounds is not measured yet.

What it decided: the placement stage uses 0.45.

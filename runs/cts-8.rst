cts-8: the scan reorder's removal of unloaded buffers, judged by name
=====================================================================

Run full-8's databases up to detailed placement, hard-linked into a fresh
clone; ``make cts THREADS=8``, three times, with the scan reorder's
removal of the buffers that served only a shift hop changed each time.

Why: run full-9's clock-tree stage, from the same inputs (equal stage
hash), removed 10 such buffers where run full-8's had removed 9, and its
database and every later stage differed. The buffers were judged once, in
the order of ``lsort -unique`` on the database's object handles, whose
text holds addresses that change from run to run; a buffer whose load is
another buffer of the same hop stays when it is judged first
(``wire13503`` on full-8's layout, unloaded since).

============================================ ============================
Removal                                      Result
============================================ ============================
once, in handle order (run full-8)           9 of 10 removed
once, in handle order (run full-9)           10 of 10 removed
once, each hop from the port side            6 of 10 removed
until none is left, by name                  10 of 10 removed; the tree
                                             stage's log equals run
                                             full-9's but for the run
                                             times
============================================ ============================

The last database holds the instances, masters, places, orientations and
connections of run full-9's tree, line for line, but not in the same order
of the database's objects (the two dumps, sorted, have one checksum;
unsorted, two), since the buffers were destroyed in another order. The
stage keeps the last removal. Run full-10's clock-tree stage, from a clean
checkout of a029b77 and its own placement, wrote the same database as the
last trial here, byte for byte (MD5 ``f479bdae...``), with other jobs on
the machine in both.

full-9: the release run of candidate 1.0.1, which did not repeat full-8
=======================================================================

``make signoff THREADS=8 RECORD=1 RELEASE=1`` in a fresh clone of commit
43f2c72 beside the project's checkout, with an empty build folder. A first
start at commit eaa8c4b was stopped during synthesis, when the shift views
were found to time 1 of 12 ``scan_in`` ports (run views-2); 43f2c72 holds
the change. The run was stopped during the leakage stage, after 1 h 28 min,
once the layout was seen to differ from run full-8's.

Why: the candidate's views were built from run full-8's layout and
committed first, so that one clean make of their commit would build the
same layout again and pass sign-off's ``rebuilt`` check with them.

Stages
------

============== ================================ ================================
Stage          Full-9                           Full-8
============== ================================ ================================
to placement   every database equal to          --
               full-8's (checksums, synthesis
               to detailed placement)
clock tree     10 of 10 unloaded shift-hop      9 of 10 removed
               buffers removed
global route   +20.3 ps setup at SS, +19.2 ps   +5.1 ps setup, +15.8 ps hold
               hold at FF
detailed route 0 violations (1,719 s)           0 violations
============== ================================ ================================

The clock-tree stage's inputs had the same hash in both runs. The scan
reorder judged the unloaded buffers once, in the order of the database's
object handles (run cts-8), which differs between runs. The first start,
the CI run and other jobs ran on the machine beside this one; full-8 had
run beside others too. From the tree on, the layout is another one, so the
committed views could not pass ``rebuilt``, and the run was stopped.

Not run: leakage and later stages, the views, sign-off and the own checks
on this layout. The candidate was not released.

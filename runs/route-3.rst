route-3: the first rounds of the detailed route with and without the tree's spacing rule
=========================================================================================

Two global routes of the same tree stage (run cts-6's flow, on run gr-6's
placement): run gr-7's, where the builder gave its usual double-spacing
rule to the nets of each clock root, and run gr-7b's, the same stage with
``-apply_ndr none`` added to the builder's command in gr-7b's clone (a
trial edit, not committed there). On each global-route database, the
router's first rounds alone (``detailed_route -droute_end_iter 1``, 8
threads, a scratch script beside the other runs), read from its own lines.
gr-7's was stopped 60% into its second round.

Why: run full-5's detailed route worked about twice as hard a round as
full-4's, with a quarter of its markers at the core's centre, where the
clock gates stand and the nets with the rule start.

========================== =================== ================ ================= =================
Figure                     gr-7 (rule)         gr-7b (no rule)  full-5 (gr-6)     full-4
========================== =================== ================ ================= =================
clock nets with the rule   330                 0                344               114
round 0 violations         34,026              23,514           34,633            33,799
round 0 elapsed, CPU       39 min, 5 h 8 min   8 min, 1 h 2 min 48 min, 6 h 14    25 min, 3 h 10
round 1 violations         23,415 at 60%       5,014            8,215             10,057
round 1 elapsed, CPU       34 min at 60%       8 min, 57 min    73 min, 9 h 31    33 min, 4 h 14
router memory, peak        30.7 GB (round 1)   15.3 GB          32.8 GB           32.9 GB
========================== =================== ================ ================= =================

gr-7b's global route itself: no overflow, two repair rounds, setup
+16.0 ps at SS and hold +20.0 ps at FF on its estimate, no slew miss,
1,642 func and 548 shift hold buffers in the first round, 42 minutes;
M4, M5 and M7 carried 1.0 to 1.7 points less of their capacity than
gr-7's, M6 0.4.

What it decided: the spacing rule on the tree's 330 nets made the router's
work about five times larger, and the tree stage now builds without it.
The rule's effect on the clock nets' extracted delay and slew is not yet
measured.

gr-7b's whole detailed route, ``flow/route_detail.tcl`` run directly in its
clone with 8 threads: eight rounds (23,514, 5,014, 4,258, 248, 18, 11, 11
and 0 violations), 27 min 36 s and 3 h 0 min of CPU in all, peak memory
19.1 GB, no antenna violation, 0 routing violations left (full-4: 17
rounds, 3 h 24 min). Its database was not taken further: the leakage
stage, the ECO round, the final stage and sign-off have not run on it.

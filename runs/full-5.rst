full-5: run gr-6 continued into the detailed route, stopped
===========================================================

``make signoff THREADS=8`` in run gr-6's clone (flow of commit ebb34b4,
which the later commits up to 5fc62c7 left unchanged), continuing from
gr-6's global-route database: the detailed route started at 14:48 and
shared the machine with run cts-6's trials (4 to 8 more threads). It was
stopped by hand at 17:29, 60% into its third round, since at its pace it
would not have reached the ECO round and sign-off within the session, and
its rounds already showed what they were run for.

Why: to measure the detailed route at the placement density of 0.45 (run
place-4) with the new tree stage (run cts-5), and to take the pass to
sign-off.

Rounds against run full-4's, from the router's own lines (CPU time counts
the work and hardly depends on the other runs on the machine):

=========== ================= =============== ========== ================= =============== ==========
Round       full-5 violations full-5 elapsed  full-5 CPU full-4 violations full-4 elapsed  full-4 CPU
=========== ================= =============== ========== ================= =============== ==========
0           34,633            47 min 44 s     6 h 14 min 33,799            24 min 37 s     3 h 10 min
1           8,215             1 h 12 min 39 s 9 h 31 min 10,057            32 min 53 s     4 h 14 min
2           7,871 at 60%      31 min at 60%   --         9,312             25 min 28 s     3 h 17 min
=========== ================= =============== ========== ================= =============== ==========

Each round took about twice full-4's work for about as many violations.
The markers written after the second round (8,750, read with
``flow/report_drc_bins.py``) crowd at the core's centre: the eight 10 um
bins of x 110 to 150 um and y 60 to 90 um, about 3% of the core, hold
2,266 of them (26%), mostly end-of-line keep-outs on M2 and M4, M3 shorts
and spacing, a quarter of them against the supplies::

    x  120.0- 130.0 y   60.0-  70.0:   406, power 72, Metal Spacing/M3 71, Lef58EolKeepOut/M2 51, Short/M3 33
    x  130.0- 140.0 y   70.0-  80.0:   369, power 70, Lef58EolKeepOut/M2 69, Short/M3 33, Lef58EolKeepOut/M4 31
    x  120.0- 130.0 y   70.0-  80.0:   286, power 59, Lef58EolKeepOut/M4 45, Lef58EolKeepOut/M2 39, Short/M3 27

That region is where the tree stage pulls the clock gates (three quarters
of the way from each part's centre to the core's centre). On gr-6's
global-route database it holds 102 of the 164 gates and 231 other clock
cells, against 15 gates and 133 clock cells on full-4's; the design has
344 clock nets with the builder's non-default rule (double spacing),
against 114 on full-4, since each cloned gate's net is a root of its own.
Cell density there rose from about 48% at placement to 55 to 62% after
the tree stage and the global route's repair.

What it decided: the pulled gates and the tripled non-default-rule nets
are the likely cause of the doubled route work, not yet shown by a run
that changes one of them alone. The next trials take the tree's nets off
the non-default rule (run gr-7b) and compare the first round of the
detailed route; the gate pull (``GATE_PULL``) is the other setting to try.
No sign-off figure comes from this run.

eco-5: the macro clock trim and setup by flavour in the leakage stage
=====================================================================

Run full-10's databases up to detailed routing, hard-linked into a fresh
clone of 1fadde9 beside the project's checkout; then this commit's leakage,
ECO, setup swap and final stages (``make final THREADS=8``) and the
hand-off views (``make views``). The ECO script that ran differed from the
committed one in one comment.

Why: in run full-10 the extraction after the ECO round read -6.6 ps of
setup at SS and -0.8 ps of hold at FF, where the round had estimated
+10.6 and +4.1 ps. Comparing the leakage stage's extraction with the one
after the round (same tools, same rules):

- the macro clock trim had made the clock buffer of the key-way macro
  ``u_key_way1`` RVT, to bring its clock from 267.8 ps into the registers'
  window (270.3 to 345.8 ps); the round counted 283.5 ps, and the
  extraction read 294.8 ps;
- the clock net into that buffer, ``clknet_4_0__leaf_clock_port``, whose
  pins and places had not changed, was routed again: 21.2 fF before,
  23.6 fF after, with 86 more parasitic nodes;
- 77 of the 144 nets of the 47 cells whose flavour the round changed read
  more than 2% apart; 1,101 of 64,148 nets did over the whole die;
- one trial that made the changes of flavour in the round's session but
  before its incremental route stopped with a segmentation fault in the
  global router's callback for a changed master
  (``grt::GRouteDbCbk::instItermsDirty``, from ``repair_timing -sequence
  vt_swap``).

So a change of flavour inside the round is routed again. The trim and
setup by flavour (the setup swap stage's rounds, to the round's margin of
10 ps) moved to the leakage stage, whose list of swaps is applied to the
routed database in a session of its own with no route. The setup swap
stage now undoes a round only for a hold miss that the round makes worse.

=================== ==========================================================
Stage               Result
=================== ==========================================================
leakage             on the extraction +6.4 ps setup at SS, +4.1 ps hold at
                    FF after the leakage and slew swaps; the trim made one
                    buffer RVT (u_key_way1's clock 267.8 to 283.5 ps); two
                    rounds made 82 cells SLVT; then +10.6 ps setup, +4.1 ps
                    hold; 12,153 swaps listed
ECO round           6 slew pins: 9 buffers and 1 resize; shift hold: 25
                    buffers; no setup or func hold repair; estimated +10.6
                    ps setup at SS, +4.1 ps hold at FF; 35 cells new, moved
                    or resized, 71 nets touched; 0 routing violations
setup swap          on the extraction +10.6 ps setup at SS, +4.2 ps hold at
                    FF; no swap
final               clock tree check PASS: clk 345.8 ps insertion, 75.5 ps
                    skew (limits 350 and 80), ring_clk 203.2 and 38.3 ps;
                    SLVT share 1.4%
=================== ==========================================================

The estimate and the extraction now agree to 0.1 ps. Not run on this
layout: sign-off and the own checks other than the clock tree; they run on
the release run's layout, which a clean make of this commit gives.

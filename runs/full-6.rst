full-6: the whole flow of runs cts-6 and route-3 from a clean checkout
======================================================================

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 8d77758,
build folder empty: every stage from the approved list to GDS and the
hand-off views, ``signoff run`` in full on the final folder with
``--record``, then the project's own checks. It ran from 20:31 to 23:16,
beside run finish-1 and the trials of run cts-7.

Why: the first full pass with the tree of runs cts-6 and gr-7 built
without the spacing rule, the scan-enable repair, the leakage stage's slew
swaps and the ECO round.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
synthesis      68       48,353 logic cells without buffers and ties
placement      404      global placement; detailed placement 22 s
clock tree     658      356.6 ps insertion and 57.3 ps skew on the estimate;
                        after its repair +8.6 ps setup at SS, +5.1 ps hold
                        at FF
global route   1,922    two repair rounds: +30.4 ps setup at SS, +20.0 ps
                        hold at FF, no slew miss
detailed route 1,583    0 violations after 8 rounds (29,530 after the
                        first); 2 h 53 min of CPU, peak 15.9 GB
leakage        193      7,825 flavour swaps; +6.3 ps setup at SS, +1.3 ps
                        hold at FF on the extraction; 6 slew misses left
ECO round      683      24 cells new, moved or resized, 50 nets touched;
                        525 s of routing
final, GDS     156      SPEF of 64,986 routed signal nets; SLVT share 5.0%
views          95       both corners, one session each
============== ======== =====================================================

Sign-off
--------

``SIGNOFF FAIL``: 24 checks passed. Slack, electrical and clocks failed
only because nothing fails under their pending rows any more:

- slack: setup +6.8 ps at SS in func (``u_flow_table.create6`` to the
  second reverse-way macro's write data), hold +2.3 ps at FF in shift,
  +5.4 ps at FF in func; every corner and mode met;
- electrical: no pin over the slew or capacitance limit at any corner
  (worst slew 299.3 ps at SS against 320);
- clocks: clock slew at TT 52.3 ps (limit 60), no pin over; port skew
  42.0 ps at SS (limit 50).

``rebuilt`` failed: the committed views are still run views-1's (full-4's
layout). ``faults`` stayed open on its clock-tree item, since the clock
tree check fails on the clean layout.

Own checks
----------

Six of seven passed (cells, SLVT share, floorplan and chains, scan shift,
idle-to-full 14.83% with idle 2.306 mW and load 15.553 mW, four-state
reset). The clock tree check failed: clk 415.5 ps of insertion and
118.6 ps of skew on the extraction (ring_clk 209.2 and 36.1 ps). The
latest registers hang on the lookup gate's third part, whose ICGx4 drove
37.7 fF with 130 ps of slew into a subtree buffer that then took 131.5 ps;
run finish-1's final layout of the same tree code (built at 4 threads)
read 368.2 and 76.5 ps.

What it decided: with this flow every sign-off item is met on a clean
pass, and what stands between it and a pass is the clock tree (the gates'
long output wires, which run cts-7's gate drivers take over), the
committed views and the pending rows; run full-7 takes cts-7's tree
through the same flow.

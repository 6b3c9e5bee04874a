Runs
====

One row per run that reached a stage. Timing is at SS with 5% derate and
30 ps setup uncertainty, ideal clocks before the clock tree. Areas are
standard cells without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - sizing-1
     - 23198a9
     - synthesis, stash depth 11 to 32
     - --
     - --
     - --
     - --
     - --
     - --
     - sizing-1.rst
   * - place-1
     - 23198a9
     - global placement, stash depth 16
     - -594
     - -529,650
     - not run
     - not run
     - not run
     - 8,935
     - place-1.rst
   * - place-2
     - e42c1a1
     - detailed placement, stash depth 11
     - -63.8
     - -29,000
     - -7.0 (SS)
     - not run
     - not run
     - 9,379
     - place-2.rst
   * - place-3
     - f884c7c
     - detailed placement, macro row by field
     - +5.9
     - 0
     - -6.8 (SS)
     - not run
     - not run
     - 9,379
     - place-3.rst
   * - power-1
     - e42c1a1
     - gate-level power of the stitched netlist
     - --
     - --
     - --
     - --
     - --
     - --
     - power-1.rst
   * - cts-1
     - 9743952
     - clock tree, stopped in setup repair
     - -391
     - -83,534
     - +24.5 (SS), -6.1 (FF), side run
     - not run
     - not run
     - --
     - cts-1.rst
   * - cts-2
     - 9743952
     - clock tree trials, no repair
     - -298 (gate enables)
     - -6,521
     - not run
     - not run
     - not run
     - --
     - cts-2.rst
   * - cts-3
     - 03c9623
     - clock tree, scan order, repair
     - +5.6
     - 0
     - +21.3 (SS), +4.8 (FF)
     - not run
     - not run
     - 10,183
     - cts-3.rst
   * - route-1
     - 03c9623
     - global route trials on cts-3
     - --
     - --
     - --
     - 1,394 at 0.25; 0 at 0.10 on M4 to M7
     - not run
     - --
     - route-1.rst
   * - power-2
     - 03c9623, 6d078e6
     - gate-level power of the stitched netlist, before and after the bus change
     - --
     - --
     - --
     - --
     - --
     - --
     - power-2.rst
   * - full-1
     - 6d078e6 (RTL), 6522d97 (flow)
     - global route; detailed route stopped unfinished (see record)
     - -126.7 (global route)
     - -1,719 (global route)
     - +19.2 (SS), +4.7 (FF)
     - 0
     - 8 to 27 in later rounds, not ended
     - 10,035
     - full-1.rst
   * - full-2
     - 6d078e6 (RTL), de45a7d (flow)
     - final layout, GDS, views, full sign-off run (FAIL, see record)
     - +5.1 (global route); -114.9 (extracted, sign-off)
     - 0 (global route); 980 endpoints miss (extracted)
     - +4.7 (FF, global route); -6.7 (FF), -157 (shift) extracted
     - 0
     - 0 (router)
     - 10,044
     - full-2.rst
   * - eco-1
     - 6d078e6 (RTL), this record's commit (flow)
     - ECO round on full-2's final layout; detailed route stopped
     - +0.3 (estimated)
     - 0 (estimated)
     - +0.4 (FF, estimated)
     - --
     - 14,644, then 1,428; stopped with DRT-1231
     - --
     - eco-1.rst
   * - eco-2
     - 6d078e6 (RTL), faa9b71 (flow)
     - ECO repair with hold in shift on full-2's final layout, to its estimate only
     - -0.3 (estimated)
     - -0.3 (estimated)
     - +0.4 (FF, func), +5.7 (FF, shift), estimated
     - --
     - not run
     - --
     - eco-2.rst
   * - leakage-1
     - 6d078e6 (RTL), aee9f90 (flow)
     - flavour swaps by slack on full-2's final layout, power check on the result
     - -114.8 (extracted, unchanged)
     - -21,194
     - -6.7 (FF, unchanged)
     - --
     - not run
     - --
     - leakage-1.rst
   * - full-3
     - 6d078e6 (RTL), 25e2ba4 (flow)
     - make signoff from a clean checkout: GDS, views, full sign-off run (FAIL, see record), own checks
     - +23.8 (global route); -81.3 (extracted, sign-off)
     - 0 (global route); 194 endpoints miss (extracted)
     - +3.6 (FF, global route); -16.0 (FF), -148.6 (shift) extracted
     - 0
     - 0 (router); 0 judged markers (deck)
     - 9,957
     - full-3.rst
   * - eco-3
     - 6d078e6 (RTL), b998588 (flow)
     - ECO round on full-3's final layout; detailed route stopped by hand in its fourth round
     - +0.1 (estimated)
     - 0 (estimated)
     - +5.0 (FF, func), +5.0 (FF, shift), estimated
     - --
     - 57,069, 9,480, 6,752; stopped
     - --
     - eco-3.rst
   * - gr-1
     - 6d078e6 (RTL), 32e2c39 (flow)
     - clock tree and global route from full-3's placement: port buffers, shift hold in repair
     - +36.4 (global route)
     - 0
     - +5.1 (FF, func and shift)
     - 0
     - not run
     - --
     - gr-1.rst
   * - leakage-2
     - 6d078e6 (RTL), b973f82 and 6bf993a (flow)
     - leakage stage alone on full-3's routed database, final files and the power check; two margins
     - -81.5 (extracted, after the swaps)
     - -3,418 (extracted)
     - -14.3 (FF, extracted)
     - --
     - --
     - --
     - leakage-2.rst
   * - rtl-1
     - 4abb197 (RTL)
     - synthesis and floorplan; sign-off's rtl check alone on the synthesized netlist
     - --
     - --
     - --
     - --
     - --
     - --
     - rtl-1.rst
   * - cts-4
     - 4abb197 (RTL), 6bf993a (flow)
     - clock tree alone on full-4's placement, three tree builder settings against the baseline
     - --
     - --
     - --
     - --
     - --
     - --
     - cts-4.rst
   * - full-4
     - 4abb197 (RTL), edb5e36 to e4fb415 (flow)
     - make signoff from a clean checkout to GDS; final stage again with the net rename; full sign-off run (OPEN), own checks, views
     - +15.2 (global route); -1.7 (extracted, sign-off)
     - 0 (global route); -1.7, 1 endpoint (extracted)
     - +20.0 (FF, func and shift, global route); -0.8 (FF, func and shift, extracted)
     - 0
     - 0 (router); 0 judged markers (deck)
     - 10,334 (sign-off)
     - full-4.rst
   * - route-2
     - 4abb197 (RTL), 85c8f7b (flow)
     - full-4's detailed-route markers and congestion read; one global route trial with more derating on the cell rows
     - --
     - --
     - --
     - 0 (trial)
     - --
     - --
     - route-2.rst
   * - views-1
     - 4abb197 (RTL), d48090b (flow)
     - hand-off views of full-4's final folder; a one-slice top against flat timing
     - --
     - --
     - --
     - --
     - --
     - --
     - views-1.rst
   * - analysis-idle
     - 4abb197 (RTL), 370a719 (flow)
     - idle window of full-8's final layout: power check and clock gates (full-4's figures beside them)
     - --
     - --
     - --
     - --
     - --
     - --
     - analysis-idle.rst
   * - analysis-update
     - 4abb197 (RTL), 370a719 (flow)
     - update loop on full-8's final SPEF at SS (full-4's figures beside them)
     - +10.1 (the loop)
     - --
     - --
     - --
     - --
     - --
     - analysis-update.rst
   * - analysis-latency
     - 4abb197 (RTL), f6183a6 (bench)
     - record latency from the plan and from sign-off's bench in run full-8
     - --
     - --
     - --
     - --
     - --
     - --
     - analysis-latency.rst
   * - analysis-lookup
     - 4abb197 (RTL), 370a719 (flow)
     - lookup cycle and stash CAM on full-8's final SPEF at SS (full-4's figures beside them)
     - +12.7 (lookup), +12.1 (CAM)
     - --
     - --
     - --
     - --
     - --
     - analysis-lookup.rst
   * - analysis-hash
     - 4abb197 (RTL), 370a719 (flow); c269416 (synthesis)
     - hash index fanout to the six macros on full-8's layout; one unrestricted synthesis for its area
     - +23.6 (index), +461.2 (to the macros)
     - --
     - --
     - --
     - --
     - 6,885.6 against 7,827.8 (synthesis)
     - analysis-hash.rst
   * - power-3
     - 4abb197 (RTL), 6ad985c (bench)
     - power check on full-4's final layout with an idle window that opens on a stash entry that cannot return
     - --
     - --
     - --
     - --
     - --
     - --
     - power-3.rst
   * - leakage-3
     - 4abb197 (RTL), 80686f5 (flow)
     - leakage stage's choice on full-4's routed database with the slew guard
     - -1.7 (extracted)
     - -1.7 (extracted)
     - -0.8 (FF, extracted)
     - --
     - --
     - --
     - leakage-3.rst
   * - spare-1
     - 4abb197 (RTL), a6ff053 and 33c86e7 (flow)
     - detailed placement with spare cells on full-4's repaired database, three trials
     - --
     - --
     - --
     - --
     - --
     - --
     - spare-1.rst
   * - cts-5
     - 4abb197 (RTL), 0d3a109 (flow)
     - clock tree stage alone on full-4's placement, 19 trials of gate cloning, grouping, placement and balance
     - +10.8 (SS, estimate, trial q)
     - 0
     - +5.0 (FF, estimate)
     - --
     - --
     - --
     - cts-5.rst
   * - eco-4
     - 4abb197 (RTL), 33c86e7 (flow)
     - closing ECO round on full-4's final layout, routed; final files and sign-off's slack, electrical and clocks checks
     - +7.1 (estimate); +4.0 (sign-off)
     - 0
     - +5.9 (FF, estimate); +5.5 (sign-off)
     - --
     - 0 (router)
     - --
     - eco-4.rst
   * - place-4
     - 4abb197 (RTL), ebb34b4 (flow)
     - global placement alone on full-4's grid database at a target density of 0.45
     - -68.9 (placement)
     - -4,301
     - --
     - --
     - --
     - --
     - place-4.rst
   * - gr-6
     - 4abb197 (RTL), ebb34b4 (flow)
     - make route_global from full-4's grid database with every change since full-4
     - -25.5 (global route)
     - -1,756 (global route)
     - +19.6 (FF, global route)
     - 0 (first route)
     - not run
     - --
     - gr-6.rst
   * - full-5
     - 4abb197 (RTL), ebb34b4 (flow)
     - gr-6 continued into the detailed route; stopped in its third round
     - --
     - --
     - --
     - --
     - 7,871 (router, 60% into round 2)
     - --
     - full-5.rst
   * - cts-6
     - 4abb197 (RTL), 37c59a0 (flow)
     - clock tree stage alone on gr-6's placement, 14 trials of macro cuts, groups, hoisting and balance, read before the stage's repair
     - --
     - --
     - --
     - --
     - --
     - --
     - cts-6.rst
   * - gr-7
     - 4abb197 (RTL), 70e767e (flow)
     - make route_global from gr-6's placed database with run cts-6's tree and the scan-enable repair
     - +7.9 (global route)
     - 0
     - +14.9 (FF, global route)
     - 0
     - not run
     - --
     - gr-7.rst
   * - gr-7b
     - 4abb197 (RTL), 70e767e (flow) with the tree built without the spacing rule
     - make route_global as gr-7, the builder's command with -apply_ndr none
     - +16.0 (global route)
     - 0
     - +20.0 (FF, global route)
     - 0
     - not run
     - --
     - route-3.rst
   * - route-3
     - 4abb197 (RTL), 70e767e (flow)
     - first two detailed-route rounds on gr-7's and gr-7b's global routes, then gr-7b's whole detailed route
     - --
     - --
     - --
     - --
     - 0 (router, gr-7b, 8 rounds, 27 min 36 s)
     - --
     - route-3.rst
   * - finish-1
     - 4abb197 (RTL), 70e767e (flow) with the tree built without the spacing rule
     - leakage, ECO and final stages on route-3's layout, then the clock tree and power checks; no sign-off
     - +12.1 (extracted, before the ECO round)
     - 0
     - +4.6 (FF, extracted, before the ECO round)
     - --
     - 0 (router)
     - --
     - finish-1.rst
   * - cts-7
     - 4abb197 (RTL), d318f75 (flow)
     - clock tree stage alone on gr-6's placement, 4 trials of gate placement, gate drivers and an SLVT trunk, read before the stage's repair
     - --
     - --
     - --
     - --
     - --
     - --
     - cts-7.rst
   * - full-6
     - 4abb197 (RTL), 8d77758 (flow)
     - make signoff from a clean checkout: every stage, sign-off in full and the own checks
     - +6.8 (SS, sign-off)
     - 0
     - +2.3 (FF, shift, sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,552
     - full-6.rst
   * - full-7
     - 4abb197 (RTL), d318f75 to 99a8746 (flow), sign-off at 8717d2c and b5a2409
     - make signoff: clock tree and every later stage, sign-off in full and the own checks
     - +11.1 (SS, sign-off)
     - 0
     - +3.0 (FF, shift, sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,546
     - full-7.rst
   * - leakage-4
     - 4abb197 (RTL), 467c774 and 370a719 (flow)
     - leakage stage's first session on full-7's routed database in one, four and eight batches; then leakage, ECO, setup swap and final stages and the own checks; no sign-off
     - +10.1 (extracted, after the setup swap)
     - 0
     - +6.9 (FF, extracted, after the setup swap)
     - 2 (ECO round's incremental global route)
     - 0 (router)
     - --
     - leakage-4.rst
   * - full-8
     - 4abb197 (RTL), 370a719 (flow), sign-off at f6183a6
     - make signoff from a clean checkout: every stage, then sign-off in full and the own checks
     - +10.1 (SS, sign-off)
     - 0
     - +3.0 (FF, shift, sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,546
     - full-8.rst
   * - views-2
     - 4abb197 (RTL), 43f2c72 (flow)
     - hand-off views of full-8's final folder moved to the block's own timing, shift views; the one-slice top on every port path of both modes
     - --
     - --
     - --
     - --
     - --
     - --
     - views-2.rst
   * - full-9
     - 4abb197 (RTL), 43f2c72 (flow)
     - make signoff RELEASE=1 from a clean checkout, stopped in the leakage stage: the clock tree did not repeat full-8's
     - +20.3 (SS, global route)
     - 0
     - +19.2 (FF, global route)
     - 0
     - 0 (detailed route)
     - --
     - full-9.rst
   * - cts-8
     - 4abb197 (RTL), a029b77 (flow)
     - clock tree from full-8's placed database, the scan reorder's removal of unloaded buffers by name
     - --
     - --
     - --
     - --
     - --
     - --
     - cts-8.rst
   * - full-10
     - 4abb197 (RTL), a029b77 (flow)
     - make views from a clean checkout, stopped in the final stage: after the ECO round and setup swaps the extraction misses setup and hold
     - -6.6 (SS, extraction after the setup swap stage)
     - -48.2
     - -0.8 (FF, func)
     - 0
     - 0 (detailed route)
     - --
     - full-10.rst
   * - eco-5
     - 4abb197 (RTL), e502580 (flow)
     - leakage, ECO round, setup swap, final files and views on full-10's routed database, the trim and setup by flavour in the leakage stage
     - +10.6 (SS, extraction after the ECO round)
     - 0
     - +4.2 (FF, func)
     - 0
     - 0 (ECO route)
     - --
     - eco-5.rst
   * - eco-6
     - 4abb197 (RTL), 3ec29c2 (flow)
     - ECO round, setup swap, final files and views on eco-5's leakage database, slew buffers on the extraction
     - +10.5 (SS, extraction after the ECO round)
     - 0
     - +4.2 (FF, func)
     - 0
     - 0 (ECO route)
     - --
     - eco-6.rst
   * - full-11
     - 4abb197 (RTL), 798b9e4 (flow)
     - release run of 1.0.1: make signoff RECORD=1 RELEASE=1 from a clean checkout to the views and own checks; signoff run --record in the clone and --release in a clean checkout, both SIGNOFF PASS
     - +9.9 (SS, sign-off)
     - 0
     - +3.1 (FF, shift, sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,499.6
     - full-11.rst
   * - edge-1
     - 4abb197 (RTL), 798b9e4 (layout), 5610373 (constraints and check)
     - timing sessions on full-11's final layout with an ideal edge and with the clock edge range; signoff run --only timing with the range and the pin skew allowance; check_clock_edge on full-11
     - --
     - --
     - -3.08 (FF, shift, ideal edge); -5.00 (range, 1.0.1's constraints); -45.00 (range and 40 ps allowance)
     - --
     - --
     - --
     - edge-1.rst
   * - full-12
     - 4abb197 (RTL), 5610373 (flow), 872b3f5 (views)
     - placement to views on a copy of full-11's build: the clock edge range from the tree on, 40 ps between the clock pins in shift, the trunk rule, Liberty pairs; signoff run --record and the own checks
     - +8.8 (SS, sign-off)
     - 0
     - +4.2 (FF, shift and func, sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,534.7
     - full-12.rst
   * - repeat-1
     - 4abb197 (RTL), 3f9a94d (flow)
     - a clean make of the VERSION 1.1 commit to the clock tree; every database equals run full-12's byte for byte
     - +6.3 (SS, tree stage estimate)
     - 0
     - +4.9 (FF, func, estimate)
     - --
     - --
     - --
     - repeat-1.rst
   * - trace-1
     - 4abb197 (RTL), 3f9a94d (flow)
     - reads of full-12's and full-11's builds: the worst path's wires on the extraction and the estimate, four replays of the first global route with the trunk rule kept, cleared or added
     - -36.1 (SS, full-12's extraction before the leakage stage's swaps)
     - --
     - --
     - --
     - --
     - --
     - trace-1.rst
   * - full-13
     - 4abb197 (RTL), c6ecbb0 (release 1.1)
     - the release run: a clean make of c6ecbb0 from an empty build folder to the views, make signoff RECORD=1, and RELEASE=1 in a second clone; every database as full-12's
     - +8.8 (SS, sign-off)
     - 0
     - +4.2 (FF, shift and func, sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,534.7
     - full-13.rst
   * - rtl-2
     - 36b04b4 (release 1.1 RTL), fdcee06 (changed RTL)
     - bench only: the new tests on both RTLs, and sign-off's lock, design, bench, mutants and coverage on the changed RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - rtl-2.rst
   * - full-14
     - fdcee06 (RTL), aaf49ed (flow)
     - the changed RTL from an empty build folder to the views, signoff --record and the own checks; clk's tree over its limits (sign-off's clocks check and two own checks fail), not released
     - +10.2 (SS, sign-off)
     - 0
     - +1.7 (FF, shift, sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,847
     - full-14.rst
   * - full-15
     - fdcee06 (RTL), be698ae and 866651d (flow)
     - run full-14's placement, then the clock tree stage to the views with repeaters, leaf moves and flavour trims of the tree; signoff --record and the own checks; clk's tree within its limits, sign-off fails shift hold at scan_out[0] and clock slew at TT at one pin, not released
     - +3.5 (SS, sign-off)
     - 0
     - -0.7 (FF, shift, scan_out[0], sign-off)
     - 0
     - 0 (sign-off's drc)
     - 10,702 (full-14's by the same count: 10,727)
     - full-15.rst
   * - full-16
     - f8620a3
     - a full pass on the RTL of row R3-4, to the ECO round, which failed: its route after a DRT-1231 kept 202 violations
     - +10.2 (SS, leakage stage's extraction)
     - 0
     - +3.6 (FF)
     - 0
     - 202 (ECO route)
     - --
     - full-16.rst
   * - full-17
     - 441bb17
     - a full pass on the RTL of commit e3e5609 to the views, with the ECO round's wire buffers and useful skew; sign-off fails setup at SS (-4.84 ps, 5 endpoints) and clock slew at TT at one ring_clk pin (135.6 ps)
     - -4.8 (SS, setup swap stage's extraction)
     - -13.5
     - +2.8 (FF)
     - 0
     - 0
     - --
     - full-17.rst

full-8: one pass from a clean checkout with the leakage batches
===============================================================

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit 370a719,
with an empty build folder. Make was stopped once the views were built,
before its sign-off step. At f6183a6 (this layout's views committed, and
the pending rows of the idle-to-full ratio removed; no flow, constraint
or RTL file changed) ``make signoff THREADS=8 RECORD=1`` ran again in the
same clone: every stage was up to date, and ``signoff run`` ran in full
on the final folder with ``--record``, then the own checks.

Why: run full-7 met every target but the idle-to-full ratio (15.27%), and
run leakage-4 brought it to 14.37% on full-7's routed layout with the
leakage stage's batches and the ECO round's incremental global route
allowed to end with overflow. Full-7's pass was not one make from a clean
checkout of one commit.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
to placement   628      synthesis 52,966 cells (48,353 logic cells); every
                        database up to the clock tree the same as run
                        full-7's
clock tree     617      the tree of run full-7 (the same database)
global route   1,894    one repair round: +5.1 ps setup at SS, +15.8 ps
                        hold at FF, no slew miss
detailed route 2,072    0 violations after 8 rounds (29,139 after the
                        first); 3 h 24 min of CPU, peak 16.8 GB
leakage        717      11,933 flavour swaps in eight batches; on the
                        extraction -15.3 ps setup at SS before them and
                        -14.2 ps after, hold +5.0 ps at FF, no slew miss
ECO            850      setup -18.8 ps before it; 27 cells new, moved or
                        resized (23 shift hold buffers), 61 nets touched;
                        the incremental global route of 29 nets left an
                        overflow of two, and the detailed route none of
                        its own; 671 s of routing
setup swap     136      25 data cells made SLVT on the extraction: -8.2 to
                        +10.1 ps at SS, hold at FF +6.9 ps
final, GDS,    298      64,707 routed signal nets, all in the SPEF
views
============== ======== =====================================================

The stages took 2 h 0 min from the empty build folder to the views. The
leakage stage's swaps, the ECO round's changes and the setup swap's list
have the counts and slacks of run leakage-4, whose ECO round ran at 4
threads, and ``flow/report_analyses.tcl`` gives the same reports on both
final folders.

Clock arrivals
--------------

``flow/clock_histogram.tcl`` on the final database with its SPEF, every
register and macro clock pin of ``clk`` at SS:

.. code-block:: text

   clock_histogram: 12712 clock pins of clk at SS, bins of 10.0 ps
      270 to    280 ps     19 #
      280 to    290 ps    417 ######
      290 to    300 ps    746 ##########
      300 to    310 ps   2080 ##########################
      310 to    320 ps   3432 ###########################################
      320 to    330 ps   4049 ##################################################
      330 to    340 ps   1694 #####################
      340 to    350 ps    275 ####

The layout is ``full-8.png``.

Sign-off
--------

``SIGNOFF PASS``: 29 checks passed. Lines of the command's output (some
left out)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  electrical   13 of 13 items passed, 754 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  clocks       16 of 16 items passed, 1216 s
   PASS  power        4 of 4 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 1760 s
   PASS  drc          3 of 3 items passed, 1970 s
   PASS  mutants      2 of 2 items passed, 2026 s
   PASS  faults       8 of 8 items passed, 1297 s
   SIGNOFF PASS fulvetta_fpe: 29 passed; not applicable: lock, frozen, antenna, levels, record

- slack: setup +10.1 ps at SS in func (from the first key-way macro to
  ``u_arbiter.address[19]``), hold +3.0 ps at FF in shift and +6.9 ps in
  func; every corner and mode met.
- electrical: no pin over the slew or capacitance limit at any corner;
  worst slew 309.2 ps at SS (limit 320).
- clocks: clock slew at TT 42.6 ps (limit 60); port skew 36.0 ps at SS
  (limit 50).
- power: 62.35 mW on the workload at SS; ir: 1.69% on VDD and 1.00% on
  VSS (limit 3%).
- faults: all eight faults of the own checks and the bench fail as they
  should, the idle-to-full power check's (``idle_window_busy``) among
  them, since the clean layout now passes that check.
- rebuilt: the committed views equal the ones built from this layout.
- lock: not applicable in this clone, which has no locked folder beside
  it; ``signoff lock`` in the project passes.

The record went to ``runs/signoff.csv``.

Own checks
----------

All seven passed on the same final layout (``make own-checks``, run by
the second ``make signoff``)::

   PASS ... flow/check_cells.tcl
   PASS ... flow/check_vt.tcl
   PASS ... CHECK_CHAINS=1 CHECK_LEGAL=1 ... flow/check_floorplan.tcl
   PASS ... flow/check_clock_tree.tcl
   PASS flow/gatesim/scan_shift.sh build/flow/final/fulvetta_fpe.odb build/flow/scan_chains.rpt
   PASS flow/gatesim/power_ratio.sh --hold-read build/flow/final/fulvetta_fpe.odb build/flow/final/fulvetta_fpe.spef
   PASS bash tests/reset_x/run.sh
   own checks: 0 failed

- SLVT share 1.7% of 63,752 instances (R 58,369, L 4,295, SL 1,088; full-7:
  3.9%).
- Clock tree with the SPEF: clk 12,712 pins, 347.4 ps of insertion (limit
  350) and 69.6 ps of skew (limit 80); ring_clk 209.1 and 39.2 ps.
- Idle-to-full ratio 14.37%: idle 2.228 mW, load 15.509 mW of standard
  cells (full-7: 2.410 and 15.780 mW, 15.27%). Run analysis-idle splits
  it by group.

Release run
-----------

``signoff run signoff/fulvetta_fpe.toml --release -j 8`` on a clean
checkout of f6183a6 with this run's build folder linked in::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fulvetta_fpe: 30 passed; not applicable: lock, frozen, antenna, levels

Its record check compared the figures with the record committed at
f6183a6 (run full-7's), within the command's tolerances; this run's
record is committed after it.

What it decided: every target meets its limit on one layout, signed off
in both modes at every corner, with every own check passing on it. The
committed views are this layout's. The pending list keeps one row, the
locked planned size.

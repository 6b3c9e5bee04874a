full-7: gate drivers, SLVT trunk, macro clock trim and setup swaps
==================================================================

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit d318f75,
with run full-6's approved list, synthesized netlist and stage databases
up to the detailed placement copied in (their inputs are unchanged, so
the stages reported "inputs unchanged"); the clock tree and every later
stage ran. The checkout was then brought forward twice, each time before
the stages that read the changed files, and make ran those stages again:
to 4d6dd3f (the ECO round's macro clock trim and setup margin), and to
99a8746 (the setup swap stage). Make was stopped after the views each
time, before its sign-off step. At 8717d2c (the views of this layout
committed, and the pending rows that nothing fails under removed) ``make
signoff THREADS=8 RECORD=1`` ran again: every stage reported its inputs
unchanged or was up to date, and ``signoff run`` ran in full on the final
folder with ``--record``, then the own checks.

Why: run full-6 met every sign-off item but the clock tree, whose gates
drove long output wires (415.5 ps of insertion and 118.6 ps of skew on the
extraction); run cts-7's tree read 334.5 ps on the estimate.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
clock tree     584      334.5 ps insertion and 59.1 ps skew on the estimate
                        (earliest 275.4, 1% 286.1, 99% 332.1); 123 gate
                        drivers, 26 trunk buffers SLVT; after its repair
                        +10.1 ps setup at SS, +5.0 ps hold at FF
global route   1,632    one repair round: +5.1 ps setup at SS, +15.8 ps
                        hold at FF, no slew miss
detailed route 1,876    0 violations after 8 rounds (29,139 after the
                        first); 3 h 0 min of CPU, peak 17.2 GB
leakage        219      8,580 flavour swaps; on the extraction -15.3 ps
                        setup at SS before them and -14.6 ps after, hold
                        +5.0 ps at FF, no slew miss
ECO, d318f75   742      23 cells changed, setup +4.3 ps on its estimate;
                        the final extraction read -3.2 ps, and the clock
                        tree check 361.7 ps insertion and 89.9 ps skew:
                        the forward-way macros' clock 14.5 ps after the
                        latest register (347.2 ps), the second key-way
                        macro's 6 ps before the earliest (277.8 ps)
ECO, 4d6dd3f   787      macro clock trim: 4 buffers changed flavour,
                        forward-way macros 361.7 and 350.1 to 343.9 and
                        343.4 ps, second key-way macro 271.8 to 286.7 ps;
                        setup repaired to a 10 ps margin, 27 cells
                        changed, 635 s of routing; +10.2 ps on its
                        estimate, -7.6 ps on the final extraction (six
                        endpoints, all behind one buffer of fanout 54
                        from the first key-way macro)
setup swap     129      8 data cells made SLVT on the extraction: -7.6 to
                        +11.1 ps at SS, hold at FF unchanged at +6.9 ps
final          152      the final extraction read +11.06 ps setup at SS
                        and +6.93 ps hold at FF, as the swap stage had
GDS, views     122      both corners, one session each
============== ======== =====================================================

Clock arrivals
--------------

``flow/clock_histogram.tcl`` on the final database with its SPEF, every
register and macro clock pin of ``clk`` at SS:

.. code-block:: text

   clock_histogram: 12712 clock pins of clk at SS, bins of 10.0 ps
      270 to    280 ps     20 #
      280 to    290 ps    416 ######
      290 to    300 ps    746 ##########
      300 to    310 ps   2087 ##########################
      310 to    320 ps   3433 ###########################################
      320 to    330 ps   4054 ##################################################
      330 to    340 ps   1681 #####################
      340 to    350 ps    275 ####

The clock tree check on the same files: clk 347.5 ps of insertion (limit
350), latest the first forward-way macro, and 69.7 ps of skew (limit
80), earliest ``u_export.prefetch_data[206]`` at 277.8 ps; ring_clk 209.0
and 39.1 ps. The worst register clock pin at TT read 42.6 ps (limit 60).

The layout is ``full-7.png``.

Sign-off
--------

``SIGNOFF FAIL``: 28 checks passed and one failed. Lines of the command's
output (some left out)::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 1915 s
   ERROR faults       7 of 8 items passed, 623 s
           error idle_window_busy: the command fails without the fault: make[1]: *** [flow/own_checks.mk:25: own-check-power] Error 1; see build/signoff/full/faults/clean-118d7f32.log
   SIGNOFF FAIL fulvetta_fpe (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, levels, record

- slack: setup +11.1 ps at SS in func, hold +3.0 ps at FF in shift and
  +6.9 ps in func; every corner and mode met.
- electrical: no pin over the slew or capacitance limit at any corner.
- clocks: clock slew at TT 42.6 ps (limit 60); port skew 36.0 ps at SS
  (limit 50).
- ir: 1.69% on VDD and 1.00% on VSS (limit 3%).
- faults: the clock tree's fault now runs and fails as it should; the
  idle-to-full power check fails on the clean layout (15.27%), so its
  fault cannot be judged. The ``lock`` check is not applicable in this
  clone, which has no locked folder beside it.

With the two pending rows for the idle-to-full ratio added (commit
b5a2409), ``signoff run signoff/fulvetta_fpe.toml -j 8 --record`` ran
again on the same final folder::

   OPEN  faults       7 of 8 items passed, 596 s
   SIGNOFF OPEN fulvetta_fpe (not signed off): 28 passed; open: faults; not applicable: lock, frozen, antenna, levels, record

Own checks
----------

Six of seven passed: cells, SLVT share (3.9% of 63,752 instances),
floorplan and chains, the clock tree (347.5 ps and 69.7 ps), the scan
shift simulation and the four-state reset. The idle-to-full check failed::

   POWER RATIO FAIL: standard-cell idle 2.410 mW, load 15.780 mW, ratio 15.27% (limit 15%)

Run full-6 read 14.83% (idle 2.306 mW, load 15.553 mW) on the same
placement. The power check's idle window, kept (``--keep``) for both final
layouts and read per instance with their SPEF, places the 104 uW rise in
idle (uW):

==================== ======= ======= =======
Cells                full-6  full-7  Change
==================== ======= ======= =======
levels above gates   441.9   552.8   +110.9
gated subtrees       211.2   243.8   +32.6
gate drivers         0.0     13.3    +13.3
free groups' trees   439.1   450.8   +11.8
logic                699.2   630.6   -68.6
others               515.1   519.3   +4.2
==================== ======= ======= =======

The SLVT levels above the gates, which toggle in both windows, take the
whole rise; the gated subtrees keep more LVT buffers, since the balance
needed fewer RVT ones (459 against 857).

What it decided: the clock tree, slack, electrical and clock slew now meet
their limits on one layout, and the committed views are this layout's; the
idle-to-full ratio is the one target left open (pending rows
``idle_power`` and the faults check's ``idle_window_busy``). The SLVT
levels above the gates cause it: they bought about 20 ps of insertion, of
which 2.5 ps remain as margin, for 110.9 uW in the idle window.

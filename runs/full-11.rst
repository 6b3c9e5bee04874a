full-11: the release run of 1.0.1
=================================

``make signoff THREADS=8 RECORD=1 RELEASE=1`` in a fresh clone of commit
798b9e4 (``VERSION`` 1.0.1) beside the project's checkout, with an empty
build folder, started at 18:29. Three earlier starts of the same command
were stopped before any result: at 10b177c in global placement, since
``VERSION`` still read 1.0.1-rc1; at 4b854ed in the clock-tree stage,
once run eco-5's layout had failed sign-off's electrical check; and at
3ec29c2 after half an hour, since run eco-6's views differed from the
views committed there.

Why: release 1.0.1 needs one clean make of its commit, whose views are
those that the make builds. Run full-9 did not repeat full-8's layout,
run full-10's layout missed timing, and runs eco-5 and eco-6 closed the
fixed flow's layout on full-10's routed database and committed its views.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
to placement   640      every database as run full-10's
clock tree     574      the database equals run full-10's byte for byte
global route   1,335    +20.3 ps setup at SS, +19.2 ps hold at FF, as run
                        full-10; the same instances in the same order
detailed route 1,728    0 violations; peak 15.8 GB
leakage        674      +7.3 ps setup, +4.1 ps hold on the extraction before
                        the swaps, as run full-10; the trim and 82 cells made
                        SLVT; +10.6 ps setup after; the list of 12,153 swaps
                        equals run eco-5's
ECO            719      three slew buffers, 38 cells new, moved or resized,
                        77 nets touched, as run eco-6
setup swap     122      on the extraction +10.5 ps setup at SS, +4.2 ps hold
                        at FF; no swap
final, GDS,    628      the netlist, DEF and top SDC equal run eco-6's byte
views                   for byte, the SPEF but for its date line; the GDS
                        has the same size and differs in 1,302 bytes, not
                        traced; the nine views equal the committed ones
                        byte for byte
============== ======== =====================================================

The stages took 1 h 47 min from the empty build folder to the views, with
other runs on the machine (run eco-6's views and sign-off trials, and CI).

Sign-off
--------

The make's sign-off step stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the make then ran the own checks, which all passed in 18 min::

   PASS check_cells (banned cells)
   PASS check_vt (SLVT share 1.4% of 63,229 instances, limit 32%)
   PASS check_floorplan (floorplan, pins and chains)
   PASS check_clock_tree (clk 345.7 ps insertion, 75.5 ps skew;
        ring_clk 203.2 and 38.3 ps)
   PASS flow/gatesim/scan_shift.sh
   PASS flow/gatesim/power_ratio.sh (idle 2.198 mW, load 15.406 mW, 14.27%)
   PASS bash tests/reset_x/run.sh
   PASS sh tests/top/run.sh (3,958 port paths, 0.99 to 1.67 ps)
   own checks: 0 failed

``signoff run signoff/fulvetta_fpe.toml -j 8 --out build/signoff/full
--record`` in the same clone (as ``make signoff RECORD=1`` runs it on an
up-to-date build), and ``signoff run signoff/fulvetta_fpe.toml --release
-j 8 --out build/signoff/release`` in a clean checkout of 798b9e4 beside
the project's checkout, with the clone's build folder linked in, ran side
by side::

   --record:  SIGNOFF PASS fulvetta_fpe: 30 passed; not applicable: frozen,
              antenna, levels, record (20 figures written, not compared)
   --release: PASS  lock         2 of 2 items passed
              PASS  rebuilt      9 of 9 items passed
              PASS  slack        36 of 36 items passed
              PASS  electrical   13 of 13 items passed
              PASS  drc          3 of 3 items passed
              PASS  faults       9 of 9 items passed
              PASS  record       22 of 22 items passed
              SIGNOFF PASS fulvetta_fpe: 31 passed; not applicable: frozen,
              antenna, levels

Both ended after 59 minutes. The two reports give the same figures but
the simulator's run time. The make itself ended with status 0 after the
error, since its recipe ended on ``tail``; the Makefile now fails unless
the verdict is ``SIGNOFF PASS`` and every own check passes, and stops on
``RECORD=1`` with ``RELEASE=1``.

Figures
-------

======================== =================================================
Figure                   Run full-11 (run full-8)
======================== =================================================
setup at SS              +9.9 ps (+10.1)
hold at FF               +3.1 ps shift, +4.2 ps func (+3.0, +6.9)
clock tree, own check    345.7 ps insertion, 75.5 ps skew (347.4, 69.6)
sign-off clock skew      68.0 ps; clock slew at TT 44.4 ps; port skew
                         35.0 ps (62.3, 42.6, 36.0)
idle to full power       14.27% (14.37%)
IR drop                  1.78% VDD, 1.02% VSS (1.69%, 1.00%)
power on the workload    62.1 mW (62.3)
cell area                10,499.6 um2 (10,546.4)
wire length              940,301 um (946,796)
final netlist            63,236 instances (63,759)
======================== =================================================

The layout picture is ``full-11.png`` (``make image`` on the final
database).

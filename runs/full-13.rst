full-13: the release run of 1.1
===============================

``make signoff THREADS=8 RECORD=1`` in a fresh clone of commit c6ecbb0
(``VERSION`` 1.1) beside the project's checkout, with an empty build
folder, started at 08:17. Once its views were written, ``make signoff
THREADS=8 RELEASE=1`` in a second fresh clone of c6ecbb0 beside the
checkout, on a copy of the first clone's ``flow`` and ``lib`` folders,
started at 11:43; the two sign-off runs ran side by side.

Why: release 1.1 needs one clean make of its commit. Run full-12's layout,
whose record and views are committed, came from a copy of run full-11's
build folder; run repeat-1 repeated it only to the clock tree.

Stages
------

============== ======== =====================================================
Stage          Time (s) Result
============== ======== =====================================================
to placement   852      every database equals run full-12's byte for byte
clock tree     819      the database equals run full-12's byte for byte
global route   2,531    the same log as full-12's but for run times (+24.1 ps
                        setup at SS, +16.3 ps hold at FF, 997 shift hold
                        buffers); the database differs in bytes from
                        full-12's, with the same instances, masters,
                        places, connections, guides and rules
detailed route 4,760    0 violations after 9 rounds, the same counts each
                        round as full-12; the database equals full-12's
                        byte for byte
leakage        1,085    the database equals full-12's byte for byte
ECO            1,211    the database equals full-12's byte for byte
setup swap     164      the database equals full-12's byte for byte
final, GDS,    903      the netlist, DEF, database and top SDC equal
views                   full-12's byte for byte, the SPEF but for its date
                        line; the GDS has the same size and differs in
                        1,272 bytes, and klayout's layout comparison finds
                        it identical; the 13 views equal the committed
                        ones byte for byte
============== ======== =====================================================

The stages took 3 h 25 min from the empty build folder to the views. The
global and detailed routes ran longer than in run full-12 (2,183 and
4,348 s) while run trace-1 read the build folders on two threads.

Sign-off
--------

The first clone's ``make signoff THREADS=8 RECORD=1`` ran ``signoff run
signoff/fulvetta_fpe.toml -j 8 --out build/signoff/full --record`` from
11:42 to 13:08, and the second clone's ``RELEASE=1`` ran ``--release``
from 11:43 to 13:09, side by side::

   --record:  SIGNOFF PASS fulvetta_fpe: 30 passed; not applicable: frozen,
              antenna, levels, record (20 figures written, not compared)
   --release: PASS  lock         2 of 2 items passed
              PASS  rebuilt      13 of 13 items passed
              PASS  electrical   13 of 13 items passed
              PASS  slack        36 of 36 items passed
              PASS  clocks       16 of 16 items passed
              PASS  drc          3 of 3 items passed
              PASS  faults       10 of 10 items passed
              PASS  record       22 of 22 items passed
              SIGNOFF PASS fulvetta_fpe: 31 passed; not applicable: frozen,
              antenna, levels

The record that the first clone wrote equals the committed
``runs/signoff.csv`` (run full-12's) line for line. Each make then ran the
own checks, and each ended with status 0 by 13:35::

   PASS check_cells, check_vt, check_floorplan, check_clock_tree,
        check_clock_edge, scan_shift.sh, power_ratio.sh,
        tests/reset_x/run.sh, tests/top/run.sh
   own checks: 0 failed

The clock tree report, the power reports of the idle and load windows
and the one-slice top's log equal run full-12's byte for byte.

Figures
-------

The layout, the final extraction and the views equal run full-12's, so
its figures stand for 1.1 (the README's tables): setup +8.8 ps at SS,
hold +4.2 ps at FF in both modes, clk 339.2 ps of insertion and 74.3 ps
of skew, the clock edge check's +4.22 ps of hold at FF and +8.47 ps of
setup at SS, 43.5 ps of clock slew at TT, an idle-to-full ratio of
14.01%, IR drop 1.75% on VDD and 0.93% on VSS, SLVT 1.2% of 63,695
instances, 62.1 mW on the workload. The layout picture,
``runs/full-13.png``, equals full-12's byte for byte.

eco-6: slew buffers on the extraction in the ECO round
======================================================

Run eco-5's clone, with this commit's ECO script in place, and ``make
final THREADS=8`` from the ECO stage (the leakage database and its
extraction as in run eco-5), then ``make views`` and
``signoff run signoff/fulvetta_fpe.toml --only timing`` on the result.

Why: on run eco-5's layout sign-off's timing group failed only its
electrical check, in both modes at SS::

    fail slew/func/SS: 3 pins over; worst _74431_/A1 0.3222 ns (at most 0.32),
      u_flow_table.timestamp6[32]$_DFF_P_/D 0.3221 ns (at most 0.32)

The three pins are the far loads of ``net11098``: a BUFx5 (SLVT) drives
52.8 fF of extracted wire to five loads beside it and three about 80 um
west, whose slew the wire's resistance takes from 129.9 ps at the driver
to 322 ps. The leakage stage's extraction read 324.0 ps there. The ECO
round's ``repair_design`` found 10 nets over the limit less 5% and changed
them all, but left ``net11098`` as it was: it judges each net on its own
Steiner estimate of the wire, and the pins still read 324.0 ps on the SPEF
after it (a sandbox session on eco-5's leakage database).

The round now asks the timer, after ``repair_design``, for every load pin
still over the limit less 5% on the session's parasitics, and gives each
such net one buffer (BUFx6f, LVT) halfway between its driver and those
loads' centre, which then drives them.

=================== ==========================================================
Stage               Result
=================== ==========================================================
ECO round           as eco-5, and then three slew buffers: ``_45894_`` (16
                    write-data pins of the two forward-way macros),
                    ``net11098`` and ``net11695`` (three loads each); 38
                    cells new, moved or resized, 77 nets touched; route
                    548 s, 0 violations
setup swap          on the extraction +10.5 ps setup at SS, +4.2 ps hold at
                    FF; no swap
sign-off, timing    parasitics, electrical, slack, corners, clocks,
                    constrained, exceptions and sdc pass (run eco-5:
                    electrical failed)
clock tree check    PASS: clk 345.7 ps insertion, 75.5 ps skew
=================== ==========================================================

Its views are committed; the top SDC's reference register for ``clk``
moved (early 254.85 ps, late 299.66 ps, against 255.92 and 298.64 on
eco-5's layout). The timing group's clocks, constrained, exceptions and
sdc checks ended after these views were committed, and passed. On this
layout the one-slice top passed (3,958 port paths, 0.99 to 1.67 ps less
slack on the views than flat) and the idle-to-full power check read
14.27%. A full ``signoff run`` at 4 jobs was stopped after 32 of its
checks had passed, before faults and record, to leave the cores to the
release run, whose layout repeats this one (run full-11).

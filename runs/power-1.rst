power-1: first idle-to-full ratio, a miss
=========================================

The workload run of the bench was simulated on the gate-level netlist of the
stitched database of 03:25 (stash depth 11, before the place-3 macro row),
with cell models from the approved Liberty, and its load window (3,448 to
19,832 ns) and idle window (21,837 to 25,933 ns, 16 sweeper steps with no
records) were dumped separately. OpenSTA read each dump with the SS Liberty,
the functional SDC and placement parasitics. The bench passed on the netlist,
and 99.75% of the pins had activity.

====== ========= ======== ===============
Window Total     Macros   Standard cells
====== ========= ======== ===============
load   29.69 mW  17.22 mW 12.47 mW
idle   20.40 mW  17.04 mW 3.35 mW
====== ========= ======== ===============

Tool line::

    POWER RATIO FAIL: standard-cell idle 3.354 mW, load 12.466 mW, ratio 26.90% (limit 15%), clock power an estimate until the tree is built

The ratio is 26.9% against the specification's 15%. In the idle window
leakage is about 0.70 mW (5.6% of load), sequential internal power 1.04 mW
and combinational switching 1.05 mW. Part of the switching comes from the
memory models, which scramble read data in every cycle without a read: with
models that hold their read data the figures were 2.25 mW and 8.21 mW, a
ratio of 27.4%, so the miss is the design's. The clock is ideal, so clock
power is an estimate until the tree is built, and the full-load figure is
well under the plan's estimate of 30 mW, from which the 4.5 mW idle budget
was derived.

Not yet done: the split of idle power by unit, which would show which flops
still see edges between bursts. That is the next step before any fix.

A second run on the place-3 database did not build: with the bench of commit
63b00ee, Verilator stops with an internal error (V3Localize, "AstVarRef not
under function") at the clock generator of the bench when tracing is on.
Turning tracing off for the bench's files removed the dut's nets from the dump
as well, so that attempt was dropped. The ratio above is therefore from the
earlier netlist only.
Building with Verilator's ``-fno-localize`` moved the failure to another
internal fault, so that was dropped too.

cts-5: clock gates cut by location, gates near the root, balance on the timer
=============================================================================

Flow of this commit's clock-tree stage (``flow/cts.tcl``, with
``flow/clock_gate_split.tcl`` and ``flow/clock_balance.tcl``), alone on
run full-4's placed database, 3 or 4 threads, one scratch folder a trial;
from trial *spare-2* on, on full-4's repaired database placed again with
the spare cells (``flow/spare_cells.tcl``). Arrivals of the rising edge at
every register and macro clock pin of ``clk`` at SS, on placement
estimates with full-4's 13% more wire capacitance, after the stage's setup
and hold repair. The idle-to-full ratio is the power check's on the
stage's database with estimated wires, before the leakage stage.

Why: on run full-4's final layout the tree missed both its limits (443.9 ps
of insertion, 200.1 ps of skew). At full-4's tree stage, with the same
estimates, 46 gates fed branches that spanned up to 222 um (the lookup
gate's 1,987 registers over 222 x 98 um); the lookup branch alone took
255 ps from its gate, the builder then held the shorter branches and the
169 free registers back with up to twelve delay buffers, and the free
registers' own tree had leaves 60 um long.

Estimates against the extraction
--------------------------------

On full-4, arrival by arrival, the final SPEF gave 0.942 of the tree
stage's estimate on average (standard deviation 0.022, from 53 ps less to
42 ps more at single pins): 483.7 against 443.9 ps at the latest pin. The
targets here are therefore read as about 372 ps of insertion and 85 ps of
skew on the estimate, with the spread of single pins as margin.

Trials
------

Latest, earliest, the 1% and 99% arrivals and skew in ps; gates are the
clock gates after the split; clock buffers are the buffers on clock nets;
hold buffers are those of the stage's hold repair.

======= ================================================= ====== ======== ===== ===== ===== ===== ========= ===== =========
Trial   Change                                            Latest Earliest 1%    99%   Skew  Gates Clock buf Hold  Idle/full
======= ================================================= ====== ======== ===== ===== ===== ===== ========= ===== =========
full-4  the stage as in run full-4                        483.7  266.3    349.6 451.1 217.4 46    1,836     1,199 16.19%
a       gates cut to 70 x 43 um, at the part's centre     447.8  312.2    325.7 403.3 135.6 173   2,066     616   --
e       a, free registers in groups, buffers off macros   434.8  314.0    334.4 408.0 120.7 173   2,028     697   --
f       e with parts of 100 x 60 um                       424.2  320.5    332.0 412.2 103.7 111   2,183     827   --
g       e, ICGx4 gates, an LVT buffer at the clock port   413.8  335.4    338.8 397.8 78.3  173   2,027     700   --
h       g with parts of 100 x 60 um                       396.5  333.2    338.0 387.1 63.4  111   2,194     737   18.57%
i       g with parts of 140 x 86 um (a quarter core)      403.5  300.5    334.7 398.5 102.9 81    2,156     741   --
j       g with ICGx8DC gates                              455.4  327.9    333.3 428.4 127.5 173   2,037     956   --
k       h, sink clusters of 30 within 40 um               394.7  332.8    338.1 390.7 61.8  111   1,935     767   --
l       h, buffers every 60 um                            412.6  299.7    304.2 398.9 112.8 111   1,751     917   --
spare-2 h on the placement with the spare cells           410.2  329.1    338.5 399.4 81.1  115   2,184     1,025 --
m       spare-2, gates 3/4 of the way to the centre       379.3  302.9    312.6 367.8 76.4  115   2,185     841   18.06%
n       spare-2, gates at the centre                      374.6  293.7    297.9 358.2 80.9  115   2,195     1,003 --
o       m, the builder's delay buffer derate 0.7          379.3  302.9    --    --    76.4  115   --        --    --
p       m, balance on the timer (first form)              379.3  319.5    324.1 374.1 59.8  115   2,185     1,014 --
q       m, delay buffers made BUFx4, balance              377.1  319.3    323.1 371.2 57.8  115   2,172     1,076 17.18%
r       q with BUFx24 in the builder's buffer list        384.9  321.0    327.7 380.0 63.9  115   2,164     1,066 --
s       q, free-tree BUFx16f made BUFx8 where slew allows 405.4  349.3    351.4 398.4 56.1  115   2,170     1,139 (below)
======= ================================================= ====== ======== ===== ===== ===== ===== ========= ===== =========

What each step did, from the paths and the power reports:

- Cutting the gates (a) made every gated branch local, but the free
  registers then came last: their own tree ran behind seven delay buffers
  at the port and ended in a 60 um leaf at 195 ps of slew.
- The free-register groups (e) gave them local branches like the gates'.
  Their first buffers fell on a macro or at the core's top edge, where
  legalization failed (DPL-0036 on ``clkbuf_0_clock_group_6``); the stage
  now moves such a buffer onto its nearest load and each gate onto its
  part's central register.
- The ICGx2 drove its branch's first buffer through 55 ps at 87 ps of slew;
  ICGx4 and the port buffer (g) took 21 ps of insertion and 42 ps of skew
  off. ICGx8DC (j) was slower.
- Larger parts (h) needed fewer gates and fewer tree levels above them;
  quarter-core parts (i) brought back long branches.
- The builder's own settings (k, l, o) changed little or widened the
  spread, as in run cts-4; its ``-delay_buffer_derate`` changed nothing.
- Gates near the root (m, n) shortened the free tree that carries the
  clock to them: 31 to 36 ps less insertion.
- The builder's padding still overshot: the latest register of trial m sat
  behind five delay buffers (125 ps) above the front gate's third part.
  The balance on the timer (p, q) takes such buffers out where every branch
  below them starts late enough, and puts an LVT buffer in front of each
  branch that starts more than 60 ps before the latest. In trial q it took
  out 13 and put in 19, and the skew fell from 76.4 to 57.8 ps.

Idle power
----------

The cuts cost idle power: trial h's ratio was 18.57% against 16.19% for
full-4's own tree stage on the same basis. Trial m's idle window, cell by
cell (2.763 mW of standard-cell power)::

    other logic          0.913 mW (0.712 leakage)
    tree buffers         0.863 mW (2,121 cells, 0.222 leakage)
    delay buffers        0.451 mW (51 BUFx16f)
    registers            0.334 mW
    macro clock buffers  0.091 mW
    clock gates          0.053 mW (115 ICGx4)
    group and port buffers 0.059 mW

The gates themselves cost little; the builder's delay buffers, BUFx16f on
the free tree, drew a sixth of the idle power. Trial q makes every delay
buffer with one load a BUFx4.

Trial q's idle window (2.599 mW, 17.18%): the delay buffers with one load
drew 0.049 mW as BUFx4, the 19 with more loads still 0.201 mW as BUFx16f;
the free tree's other BUFx16f about 0.55 mW. Making those BUFx8 (trial s)
cost 28 ps of insertion, so the stage keeps them. On full-4 the ratio fell
by 2.06 points from the tree stage (16.19%) to the final layout (14.13%),
with the leakage stage and the extraction; the same fall would put trial q
at about 15.1%, at the limit.

Result
------

The stage now runs as trial q: 377.1 ps of insertion and 57.8 ps of skew
on the estimate, which the extraction of full-4 would read as about 355 and
54 ps. Skew falls inside its limit with margin; insertion stays about 5 ps
over, set by the latest branch's natural delay with no padding left above
it (root buffers, gate, two subtree levels). The idle-to-full ratio comes
close to its limit and is judged again on the next full pass's final
layout. Nothing here is measured on a routed layout yet.


Clock slew
----------

Clock slew at TT on the estimate, worst register clock pin: full-4's own
tree stage 148.9 ps (40 pins over 60 ps; its final layout read 158.9 ps at
29 pins), trial q 83.9 ps (42 pins), the worst a 9-sink leaf of the engine's
``victim_reverse`` gate whose far sink sees 86 ps at SS. Three more trials
on q:

- t: ``repair_clock_nets -max_wire_length 40`` after the balance: one long
  wire buffered, 35.0 ps worst clock slew at TT with no pin over 60, but
  489.5 ps of insertion, 145.4 ps of skew and 2,338 hold buffers; not
  understood, not kept.
- u: sink clusters of 20 within 20 um: 374.2 and 59.6 ps, the same 83.9 ps
  clock slew.
- v: ``repair_clock_nets -max_wire_length 25`` before the balance: 318
  long wires buffered; the stage's setup repair then started from
  -490.8 ps at a cloned join gate's enable and had not ended when the
  session's trials stopped.

The clock slew stays open (pending row ``fulvetta_fpe:clocks``).

A global route with its repair from trial h's database (4 threads) read
-332.4 ps of setup at SS before repair (full-4: -425.9 ps) and was stopped
by hand in its first repair round after 50 minutes, once trial m had
replaced h; it decided nothing.

Trial q's database, taken through the final stage without routing (the
spare cells' supplies connected first, see run spare-1), passed sign-off's
structure (7 of 7), equiv (6 of 6) and rtl (7 of 7) checks against full-4's
synthesized netlist: the cloned gates and the group buffers keep every
register's clock function.

cts-7: gate drivers and an SLVT trunk
=====================================

The clock-tree stage (``flow/cts.tcl``) alone on run gr-6's placed
database, 4 threads, one scratch folder a trial, in the form of run
cts-6: each trial ends where the stage writes its tree, before its setup
and hold repair, and is read at SS on placement estimates over every
register and macro clock pin of ``clk``.

Why: run finish-1 took run gr-7b's layout, whose tree is run gr-7's, to
the final stage, and the clock tree check read 368.2 ps of insertion on
its extraction against the limit of 350 ps (76.5 ps of skew against 80).
Built without the spacing rule, the tree's wires read 1.033 of the
estimate (356.6 ps) where full-4's, with it, read 0.942. So the estimate
has to come to about 338 ps.

What the latest paths showed
----------------------------

On the final extraction, the latest registers (``u_engine.carry_forward``)
waited 178 ps for the levels above their gate: the port buffer (24 ps),
the root buffer (54 ps), two of the builder's delay buffers (58 ps) and
one root-tree level. Their gate, an ICGx4 at the core's centre, drove a
22.5 fF wire to its subtree's first buffer with 80 ps of slew, and that
buffer, made RVT by the balance while its branch was early, took 89 ps.
On the tree estimate the balance had brought some 50 branches to within
6 ps of the latest (352 to 356 ps), many of them slowed on purpose by RVT
buffers, so no single branch set the figure. Of the branches that the
balance had not slowed, the ring bridge's gate (405 registers) showed the
same pattern: 53 ps in the gate and 77 ps in the buffer after its wire.

Trials
------

========= =================================================== ====== ======== ===== ===== ===== ========= =======
Trial     Change                                              Latest Earliest 1%    99%   Skew  Clock buf RVT
========= =================================================== ====== ======== ===== ===== ===== ========= =======
gr-7      the stage as in runs gr-7 and gr-7b                 356.6  299.3    304.3 353.7 57.3  1,920     857
pull3     gates 0.3 of the way to the core's centre, not 0.75 374.5  316.6    332.8 370.8 57.9  1,925     1,031
drive30   an LVT BUFx16f beside each gate whose output net    354.2  295.8    302.9 351.6 58.5  2,045     482
          spans over 30 um (123 of 152 gates)
slvt      the 26 buffers above the gates and groups SLVT      335.6  275.6    284.3 333.1 60.0  1,920     741
          (delay buffers kept)
slvt_d30  drive30 and slvt                                    334.5  275.4    286.1 332.1 59.1  2,045     459
========= =================================================== ====== ======== ===== ===== ===== ========= =======

Arrivals and skew in ps. RVT counts the buffers below gates that the
balance made RVT. No register clock pin of slvt_d30 is over 60 ps at TT
on the estimate.

- pull3: with the gates nearer their registers the root tree had to reach
  further, and the latest rose by 18 ps.
- drive30: the gates' own delay fell to 24 to 33 ps on the latest paths,
  but the balance brought the tree to the same height: the latest now sat
  behind the two delay buffers above half the tree, and the other half
  was balanced up to it.
- slvt: the levels above the gates are common to every register, so
  faster cells there lower every branch; the balance then needed fewer
  RVT buffers below the gates. 26 cells, about 2.4 uW more leakage at TT.
- slvt_d30: the two together, 22.1 ps under gr-7's tree on the estimate;
  at gr-7b's 1.033 that is about 345.5 ps on the extraction, with about
  4 ps of margin.

Not tried: ICGs in SLVT (152 cells, about 6 uW more idle leakage at TT,
against a margin of 0.26 points on the idle-to-full ratio in run
finish-1).

The stage now runs as slvt_d30 (commit d318f75); run full-7 takes it
through sign-off.

On run full-7's final layout the tree read 361.7 ps of insertion and
89.9 ps of skew before the ECO round trimmed the macros' clock buffers,
and 347.5 and 69.7 ps after (the registers alone 277.8 to 347.2 ps). The
idle-to-full ratio there was 15.27% against full-6's 14.83%; in the idle
window the SLVT levels draw 110.9 uW more than full-6's LVT ones, about
the whole rise (run full-7).

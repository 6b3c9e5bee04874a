full-1: first full pass at RTL freeze
=====================================

RTL 6d078e6 (frozen), flow of commit 6522d97 and later stages as named.
Every stage ran under make from the committed scripts, 8 threads.

Stages
------

=============================== ============================================================
Stage                           Result
=============================== ============================================================
synthesis                       52,705 instances, 47,865 logic cells, 7,800 um2, 13,148 flops
detailed placement              59,176 instances, WNS +1.5 ps at SS, ideal clocks, 52.0%
clock tree and repair           setup +11.2 ps (SS), hold +22.6 ps (SS) and +5.0 ps (FF);
                                1,101 hold buffers; 438.2 ps insertion, 122.0 ps skew
global route and repair         no overflow (3 min 18 s); setup -126.7 ps, TNS -1,719 ps at
                                SS; hold +19.2 ps (SS), +4.7 ps (FF); 62,663 instances,
                                53.4%, SLVT 9.0%
detailed route                  40,441 violations after the first round, then 11,329,
                                10,468, 1,434, 557, 332, 246, 202, 151, 125, 54, 25, then
                                between 8 and 27 in the router's later rounds; not ended at
                                3 h 20 min (29 GB, 8 threads), stopped with the session
=============================== ============================================================

Tool lines of the tree check on the tree stage's database::

    clk: 12646 clock pins, insertion 438.2 ps (limit 350), skew 122.0 ps (limit 80)
      latest  u_flow_table.u_arbiter.address[41]$_DFFE_PP_/CLK
      earliest u_flow_table.u_fwd_way0.u_macro/clk at 316.3 ps
    ring_clk: 509 clock pins, insertion 191.3 ps (limit 350), skew 32.1 ps (limit 80)

The per-field gates (review row P-3) cut the latest arrival from 484.8 to
438.2 ps and the spread from 159.5 to 122.0 ps; both stay over their limits.
The earliest pin is now a macro (the forward way 0 feed lands 68 ps before
the flop mean).

Worst setup paths after the global-route repair are write data into the
record macros (``u_rev_way1.u_macro/wd_in[118]`` -126.7 ps): the write data
leaves the cycle-6 registers under the west and centre of the row and
crosses to the macros at the east end through a 46 fF wire (a 265 ps OA21
stage), then the join's record register (about -40 ps). Repair at the global
route stopped short of them.

Scan: on the global-routed database the chains trace to 1,096 and 1,095
flops, and the scan shift simulation passes::

    SCAN SHIFT PASS: 12 chains, 2256 edges

The detailed route did not converge: from the eleventh round on the count
hovered between 8 and 27, and no routed database was written. Next run:
end the route at a bounded number of rounds and mend the rest by the ECO
stage, and find why the first round leaves 40,441 violations (the grid's
via stacks from M9 to the M2 rails under every strap crossing are the first
suspect: they block tracks on M3 to M8).

cts-1: first clock tree, limits missed
======================================

The tree was built on the place-3 database with the approved LVT buffers
only (BUFx12 leaves, BUFx16f root, clusters of 25 within 40 um), both corners
loaded (SS and FF) and clock wires estimated on M5. The seven macro clock
pins were taken off before the tree and hung on it afterwards, each through
its own BUFx12 fed from the tree net whose estimated arrival was nearest the
mean flop arrival. The clock is then propagated, the SDC read again with
``clock_tree_built`` set, and setup and hold repaired.

Measured with the project's own clock-tree check, at SS with placement
parasitics:

============================================ ============ ==========
Figure                                       cts-1        Limit
============================================ ============ ==========
``clk`` insertion delay                      453 ps       350 ps
``clk`` skew                                 157 ps       80 ps
``ring_clk`` insertion and skew              195 / 29 ps  350 / 80 ps
setup WNS after the tree, before repair      -391 ps      0
setup WNS at FF                              +55 ps       0
hold WNS before repair, SS / FF              -75 / -66 ps 0
hold WNS after hold repair, SS / FF          +24.5 / -6.1 0
hold buffers                                 8,278        --
============================================ ============ ==========

Tool line of the check::

    FAIL clk insertion over the limit

The tree without the macro hook-up reached 409 ps and 113 ps. The hook-up
made it worse: two macro buffers were fed from another macro's buffer, and the
long feed wires loaded the trunk of the free-running flops. The worst setup
misses after the tree are the unit clock gates' enable checks, since the
gates sit where placement put them (not near the core centre as the plan
says) and see the clock at 130 to 175 ps, while the flops that drive their
enables are clocked at 370 to 450 ps. Setup repair did not finish in 10.5
minutes and was stopped, so the stage wrote no database. The hold repair
figures come from a side run that skipped setup repair.

Causes to fix in the next run: place the unit gates near the clock root,
give the gates' enable flops an early clock or move the enable logic a cycle
earlier, exclude the macro feed nets from the hook-up candidates and re-time
after each macro, and find why 8,278 hold buffers were needed (the worst hold
endpoints were scan inputs).

A further finding: one FF Liberty copy in the approved list,
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib``, carries the 250407 release of
the kit's file, whose XOR2 and XNOR2 arcs do not match the SS file
(STA-1111), so FF hold through those cells may be mistimed until the builder
picks the right release.

Not run: routing, extraction, and the stage under make.

cts-3: tree, macro hook-up, scan order by arrival, repair
=========================================================

Commit 03c9623 RTL (gate enables on flop-known windows), placed again
(detailed placement: WNS -14.4 ps, TNS -83 ps with ideal clocks; the worst
path is a ring-crossing bound). The stage builds the tree with the
builder's own clustering, hangs each macro on a tree net within 60 um
aimed 20 ps before the mean flop arrival, orders the scan chains by clock
arrival, then repairs setup and hold at SS and FF.

First attempt, without the scan order: hold repair inserted 19,231
buffers (74,604 instances). 4,436 of the 5,091 hold misses at FF were
scan inputs: neighbours on a chain stitched by location hang on different
branches of the tree, and a shift hop tolerates only about 13 ps of skew at
FF. Tool line from the trial::

    hold pin SI 4436

With each chain's flops ordered by falling clock arrival, leaf by leaf (its
first and last flop and its lockup latch kept), the hold misses at FF fell
from 5,091 to 826 endpoints, and the stage's hold repair inserted 1,650
buffers::

    [INFO RSZ-0032] Inserted 1650 hold buffers.
    cts: slow corner, setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 21.3 ps, TNS 0.0 ps
    cts: fast corner, setup WNS 198.0 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps

Before repair the worst setup endpoint was still a gate enable
(``u_flow_table.u_engine.u_carry_gate.u_icg/ENA``, -267.9 ps); repair
closed it with the rest. 65,067 instances, 47,782 logic cells, SLVT 6.6%,
no banned instance.

Clock tree, measured by the project's check at SS on this database::

    clk: 12646 clock pins, insertion 484.8 ps (limit 350), skew 159.5 ps (limit 80)
      FAIL clk insertion over the limit
      FAIL clk skew over the limit
    ring_clk: 509 clock pins, insertion 177.5 ps (limit 350), skew 31.3 ps (limit 80)

Of the 12,646 core clock pins, 7,237 arrive within 340 to 380 ps, 1,147
after 420 ps. The late ones are stash-entry registers: each entry's 640
registers are spread over the whole core width (x from 9 to 276 um), since
their bits follow the write bus and the read mux, so each entry's gated
branch spans the die and the builder's wire repair adds BUFx24 stages on the
long branches after balancing (up to 100 ps more at the far leaves). The
two forward-way macros were hung on register-tree nets 40 um below them and
see the clock at 475 and 484 ps. A trial without the wire repair spread the
arrivals further (325 to 533 ps against 344 to 485 ps).

Causes left for the next tree: the stash entries' registers need to be kept
together (a region per group of entries, or the entries' gates cloned per
location), and the forward-way macros need feeds nearer their mean.

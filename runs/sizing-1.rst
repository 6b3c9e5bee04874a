sizing-1: stash depth against the cell target
=============================================

The stash is the only parameter that moves size, so the whole design was
synthesized with the project's synthesis at six depths, counting logic cells
without buffers, ties and macros, the count that the size check uses.

============ =========== =========== ==========
Stash depth  Logic cells Buffers and Area with
                         ties        macros (um2)
============ =========== =========== ==========
11           47,563      4,677       --
12           48,739      4,758       --
13           49,422      4,773       23,378
14           51,996      4,900       23,790
24           63,051      5,691       26,313
32           74,263      6,490       28,603
============ =========== =========== ==========

A stash entry costs about 1,400 cells (640 flops, the key compare and its
share of the read select). ABC's mapping scatters the counts by a few hundred
cells, so the steps are not even. Depth 11 comes nearest 48,000 (437 under),
against 739 over at depth 12, so ``STASH_DEPTH`` is 11. Throughput
does not depend on it; only the occupancy at which a new flow falls back to
eviction does.

The count will move with the timing fixes to the RTL and is taken again at the
first full pass. Not checked here: timing at each depth, which only the
placement runs give.

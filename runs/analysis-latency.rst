analysis-latency: latency from acceptance to record write
=========================================================

The specification holds the latency from descriptor acceptance to the
record write at nine cycles or less without contention, which bounds the
tracker's depth. This record gives the count from the pipeline of the plan
(Pipeline and slot plan) and the RTL that implements it (commit 4abb197).
No simulation was run for it.

Cycles count from the cycle after the accepting edge, as in the plan:

===== ================================================ =======================================
Cycle Work                                             Register at the end of the cycle
===== ================================================ =======================================
0     descriptor in the ingress register               none (the ingress register holds)
      (``pkt_valid`` high)
1     canonicalize                                     ``u_flow_table.key2`` and the other
                                                       cycle-2 fields
2     both hashes, stash and carry compare             arbiter address flops, ``stash3``
3     A slot: read of the six lookup memories          ``key4`` and the other cycle-4 fields
4     lookup compare, tag compare, record pair select  ``image5``, ``view5``, ``op5``
5     update                                           ``flow6``, ``op6``, address flops
6     B slot: record and key write, or hand-off        the memory word
===== ================================================ =======================================

The write is taken by the memory at the clock edge that ends cycle 6,
seven edges after the accepting edge (7 ns at 1.0 GHz). In the plan's
count the latency is six cycles against the limit of nine. The three
spare cycles allow the latency-8 fallback of the plan (one pair of stages
between the read and the write) with one more tag in the tracker. A write
to a stash slot or the carry, and a hand-off to join, happen in the same
cycle 6.

Contention cannot lengthen this. The pipeline's write has the first claim
on each B slot, and the sweeper and the insert engine wait.

Bench figure
------------

.. list-table::
   :header-rows: 1

   * - Measured
     - Value
     - Source
   * - latest hand-off to join of a closing descriptor, in the
       descriptor's cycles
     - **to be filled in**
     - the testbench's record timing check, which prints ``record timing:
       N close records timed, latest hand-off in cycle N of the closing
       descriptor (limit 9)``, with its failing case
       ``tests/faults/latency_bound.patch`` (four more register stages
       before the flow table, so the hand-off falls in cycle 10)

The check times close records only, whose write cycle is the hand-off to
join, and it is not in the testbench of commit 85c8f7b.

Not run: no bench run, no gate-level run. The count above comes from
reading the plan and the RTL.

analysis-latency: latency from acceptance to record write
=========================================================

The specification holds the latency from descriptor acceptance to the
record write at nine cycles or less without contention, which bounds the
tracker's depth. This record gives the count from the pipeline of the plan
(Pipeline and slot plan) and the RTL that implements it (commit 4abb197),
and the testbench's measure of it.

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

The testbench's record timing check counts, for each close record, the
cycle of its closing descriptor in which the flow table hands it to
join, from the descriptor's accepting edge, and fails a run whose record
comes later than cycle 9. It times close records only, whose write
cycle is that hand-off, and only while ``rec_ready`` has been high for
256 cycles, so that no queue holds them. Each bench run that timed a
record printed one line; from sign-off's bench in run full-8 (commit
f6183a6)::

    record timing: 56 close records timed, latest hand-off in cycle 6 of the closing descriptor (limit 9)

======================================== ============== ===============
Bench run                                Close records  Latest hand-off
                                         timed          (cycle)
======================================== ============== ===============
agree                                    56             6
corners                                  118            6
pipeline                                 1,494          6
resets (two runs)                        25 and 21      6
ring                                     42             6
seeds                                    168            6
sweeper (two runs)                       79 and 76      6
workload                                 191            6
backpressure (two runs)                  0              --
======================================== ============== ===============

The two backpressure runs hold ``rec_ready`` low in bursts, so none of
their records is timed. The bench's latest hand-off is cycle 6, as the
count above gives, against the limit of 9.

The check's failing case, ``tests/faults/latency_bound.patch``, puts four
more register stages before the flow table. Sign-off's faults check
applies it and runs the bench, which then fails, for example::

    MISMATCH cycle 1773: close record 06158a6139c07d00040aa0a002 handed to join in cycle 10 of its closing descriptor, limit 9

Not run: no gate-level run of the check. That the queue is empty while
``rec_ready`` has been high for 256 cycles is an argument, not a proof.

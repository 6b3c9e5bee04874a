rtl-2: the bench on release 1.1's RTL and on the changed RTL
============================================================

``bash tests/run_bench.sh`` with the three new tests ``stash_return``,
``sweep_stream`` and ``snapshot_reset`` as runs of their own, first on the
RTL of release 1.1 (commit 36b04b4) and then on the changed RTL (design
review R3-1 to R3-3); then the whole bench with the tests inside the
``test=corners`` run, and ``signoff run signoff/fulvetta_fpe.toml --only
lock,design,bench,mutants,coverage -j 6`` on the changed RTL.

Why: each fault needs a test that fails on the RTL as it stood and passes
after the change, and three existing cases assumed the rules that the
change replaces.

Release 1.1's RTL
-----------------

The 13 existing runs passed, and the three new ones failed:

* ``stash_return``: with one slot free, STASH_LEVEL read 9 in 4 of 100
  reads with 10 flows in the stash, and a new flow N accepted 5 to 11
  cycles after the way 0 visit gave DISPLACE_COUNT +0 (N went to the
  stash). With the stash full, STASH_LEVEL read 10 in 21 of 300 reads, and
  N accepted 3 cycles after the visit gave ``evict record
  06588b19a3c0bc10420a7ab02c where none is expected`` with DISPLACE_COUNT
  +0 and EVICT_COUNT +1.
* ``sweep_stream``: RETRY_COUNT rose by 154 or 155 in every stream case,
  and for a descriptor every 4, 6, 8 and 16 cycles and for the 2-or-4
  stream all 30 idle flows of way 0 and all 10 of way 1 stayed in the
  table while E streamed (``30 of 30 idle flows of way 0 ... not exported
  at their visits while E streamed``). The stream starts 3 cycles before a
  step; without that phase the 8-cycle case passed.
* ``snapshot_reset``: 5 of 40 core resets left DESC_COUNT with another
  value during the table clear (``snapshot reset 2, 541 cycles after the
  traffic, in the table clear: DESC_COUNT reads 89, expected 0 or 1347 to
  1726``; 71, 136, 74 and 2 in the others). The reads after
  ``desc_ready`` rose returned 0, since copy 0 had been refreshed by then,
  so only the read during the clear catches the fault.

The changed RTL
---------------

The three new runs passed: 32 arrivals of N gave DISPLACE_COUNT +1 and
EVICT_COUNT +0 with every STASH_LEVEL read right, RETRY_COUNT stayed at 0
in every stream case with every idle flow exported at its visit (way 0's
one round later for a descriptor in every accept slot), and every
DESC_COUNT read was allowed. Three existing runs failed on rules that the
change replaces, and their cases were brought to the new rules:

================ ============================================ ==============================================
Case             Failure on the changed RTL                   New expectation
================ ============================================ ==============================================
CE3 (pipeline)   ``register 19 reads 00000002, expected       a stash visit that meets a packet in flight
                 00000001``, packets 6 cycles from the step   skips the slot, so S returns within one stash
                 start                                        round
CE2 (sweeper)    ``C -2 cycles from the visit step of index   A leaves in its visit step or, with the
                 157: A not exported``, also at C 0           location skipped, in the step that visits it
                                                              a round later
================ ============================================ ==============================================

The bench test ``idle_stash`` (no bench run) read STASH_LEVEL a second
time when the first read was low during a take; it now reads once.

Sign-off on the changed RTL
---------------------------

::

    PASS  bench        16 of 16 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 232 s

The twelve bench runs took 13.0 s together, ``test=corners`` 3.5 s with
the new tests in it. Coverage read 817 of 819 lines and 369 of 371
branches: the sweeper's drop of a pending invalidation that a descriptor
overwrites, and its return to planning after a hand-off it could not make,
were not reached. The mutant draw caught 29 of 30 (one more proved
equivalent) and 18 of 20 in control logic. Its survivors are 18 (the
queue's ``~test_mode`` stuck at 1, as before), 91 (``state ==
ENGINE_DATA`` stuck at 1 in the engine's ``occupied``, which shows only
while a returning flow waits in its hold state) and 97 (bit 1 of
``sweep_index`` inverted, the same change as mutant 95 of the earlier
draw).

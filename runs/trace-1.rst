trace-1: the setup lost between global route and extraction in run full-12
==========================================================================

Reads of run full-12's and run full-11's build folders with OpenROAD at
two threads: the worst setup path at SS on the leakage stage's extraction
and on the global route's estimate, the wires, guides and cells of its
nets in the tree-stage, global-route and detailed-route databases, and
four replays of the first ``global_route`` (no repair) on each build's
tree-stage database, with the trunk rule kept, cleared or added. The
scripts were scratch scripts and are not committed; no flow file changed.

Why: on full-12's route the extraction read 60 ps of setup less than the
global route's estimate, against 13 ps in run full-11, and the README
listed the detours as not traced.

The path
--------

``u_join.input_forward[239]`` to ``u_join.join_record[158]`` reads
-36.1 ps on full-12's extraction before the leakage stage's trim and swaps,
against +84.0 ps on full-11's: the data takes 104.7 ps more, the launch
clock 10.3 ps more and the capture clock 5.6 ps more. No cell of the path
moved or changed master from the tree stage to the detailed route in
either build; only the wires and one repair buffer pair differ. Lengths in
um (guides at global route / wires after the detailed route):

================ ====== ============== ============== ===============================
Net              Span   full-11        full-12        full-12 layers
================ ====== ============== ============== ===============================
``net11876``     101.4  103.7 / 107.2  155.0 / 156.9  M7 69, M6 51, M4 17, M5 8
``net10970``     98.8   buffered,      145.3 / 146.3  M7 65, M6 39, M4 22, M5 14
                        three nets
                        of 160 in all
``net10838``     74.5   123.7 / 123.8  126.0 / 126.2  the same detour in both
others (6 nets)  --     within 8 um    within 8 um    --
================ ====== ============== ============== ===============================

The two long nets, each driven by a ``BUFx2``, cost about 92 ps of the
path's 120 ps: 57.7 ps at ``net11876`` and its sink, 33.9 ps at
``net10970`` and the slow edge at its sink (263 ps against 40 ps). The
global route's estimate gave the path +50.1 ps (full-11: +112.9 ps): the
estimate undercounts the two wires' load (29.5 and 27.7 fF, against 38.1
and 32.6 fF extracted), 50 ps of the path's gap, so repair at global route
passed it.

Cause
-----

Both detours are in the first global route, before any repair. Replays
of it on the same tree-stage database with the same constraints:

================================ ============ ============ ============
Database, trunk rule             Total (um)   ``net11876`` ``net10970``
================================ ============ ============ ============
full-12, kept (as the run)       1,075,008    161.3        152.2
full-12, cleared                 1,082,228    110.0        100.9
full-11, none                    1,083,123    106.0        155.0
full-11, added                   1,078,098    117.4        127.1
================================ ============ ============ ============

The rule took no tracks that these nets needed: the direct corridor that
full-11's route used holds no trunk guide, and in full-12 it had a free
track in all 58 of its M7 cells and in 118 of its 119 M6 cells; usage per
layer around the detours is within 0.5 points between the builds; none of
the 997 shift hold buffers stands there. The rule moved the trunk off M7
(290 to 0 um) and partly off M6 (268 to 143 um) onto M5 and M4, and so
changed how the global router's congestion rounds came out: with the rule
the route is shorter in all (1,075,008 against 1,082,228 um), and on
full-11's database the rule shortens ``net10970`` instead. The detours are
therefore the router's variation, set off by the rule, not the rule's
crowding; across all nets as many grew as shrank by 10 um or more (837 and
843).

Weak points found
-----------------

* The global-route stage's own figure after its repairs (+24.1 ps in the
  log) reads +33.7 ps, with another worst path, in a fresh session on the
  same database. The stage reads ``func`` again after the shift hold
  repair; that the second reading leaves some state of ``shift`` behind
  was not confirmed or ruled out.
* The first global route depends on how the modes are read: full-11's
  tree-stage database read with the clock edge range routes to
  1,083,123 um, not full-11's 1,074,622 um. Full-12 thus differs from
  full-11 in three inputs at once (the rule, the range, the tree-stage
  database), and the replays above separate the rule alone.
* The estimate's load on long wires driven by small buffers is low by
  about a fifth on these nets; repair at global route does not know it.

Not run: repair or the detailed route on the replayed routes, and timing
of a route without the rule; the 92 ps is the two nets' measured cost
against full-11, not a timed result of removing the rule.

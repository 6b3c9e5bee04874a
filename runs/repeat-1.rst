repeat-1: a clean make of commit 3f9a94d to the clock tree
==========================================================

``make cts THREADS=8`` in a fresh clone of commit 3f9a94d (``VERSION``
1.1) beside the project's checkout, with an empty build folder, started
at 07:34 and ended at 08:04 (the clock-tree stage 889 s, with no other run
on the machine but the end of CI).

Why: run full-12's layout came from a copy of run full-11's build folder,
so a release run of 1.1 rests on a clean make repeating it.

Every database equals run full-12's byte for byte: the synthesized
netlist, the floorplan, the grid, global and detailed placement, the tree
before repair (``cts_tree.odb``, with the trunk rule) and the clock-tree
stage's database after repair (``cts.odb``; +6.3 ps setup at SS, +4.9 ps
hold at FF, as full-12).

Not run: the stages after the clock tree, sign-off and the own checks;
these are the release run's.

full-10: a clean make of the deterministic scan reorder, not closed
===================================================================

``make views THREADS=8`` in a fresh clone of commit a029b77 beside the
project's checkout, with an empty build folder, to build the layout that
the fixed flow gives and its views. Stopped at 1 h 58 min in the final
stage, once the setup swap stage's figures were read.

============== ============================================================
Stage          Result
============== ============================================================
to placement   as run full-8 (14:28 to 14:39)
clock tree     10 of 10 unloaded shift-hop buffers removed; the database
               equals run cts-8's byte for byte
global route   +20.3 ps setup at SS, +19.2 ps hold at FF (run full-9's
               figures; the database differs from full-9's in object order)
detailed route 0 violations
leakage        12,153 swaps (full-8: 11,933); on the extraction +6.4 ps
               setup at SS, +4.1 ps hold at FF, 6 pins over the slew limit
               left
ECO            before it -2.5 ps setup, +4.1 ps hold; 39 cells new, moved
               or resized, 83 nets touched; estimated after it +10.6 ps
               setup and +4.1 ps hold
setup swap     on the extraction -6.6 ps setup at SS (TNS -48.2 ps) and
               -0.8 ps hold at FF in func (TNS -1.5 ps); its first round
               was undone, since hold was already under its guard, and no
               swap was made
============== ============================================================

The layout does not meet timing: the ECO round's estimates read 17 ps of
setup and 5 ps of hold better than the extraction after its route, and the
setup swap stage stops on any hold miss, even one that it did not cause.
Run full-8's layout met both by 10.1 and 3.0 ps through the same stages.
Not run: the views, sign-off and the own checks on this layout.

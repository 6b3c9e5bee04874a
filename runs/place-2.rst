place-2: the update loop fixed, the lookup cycle still short
============================================================

The RTL got the fixes that place-1 called for: the update subtract and
compare side by side from registered inputs, a phase flop per table unit, a
register between the memories and the join arithmetic, and export's next
state formed ahead of ``rec_ready``. The stash depth is 11 (47,797 logic
cells). The flow now repairs (10% of the violating endpoints, 10 ps setup
margin, buffer removal skipped, since it walked the whole timing graph for each
candidate and ran past 8 minutes) and legalizes, and ``scan_en`` gets its
buffer tree (1,315 buffers) with its case analysis lifted during electrical
repair.

=========================== ============ ============ ==========
Stage                       WNS (ps)     TNS (ns)     Instances
=========================== ============ ============ ==========
global placement            -256.2       -165.1       57,736
repair                      -64.5        -30.1        59,180
detailed placement          -63.8        -29.0        59,180
=========================== ============ ============ ==========

Hold at SS after detailed placement is -7.0 ps (no hold repair yet).

Worst groups after detailed placement:

=================================================== ========== =========
Group                                               Worst (ps) Endpoints
=================================================== ========== =========
key way 1 read data to the lookup image (cycle 4)   -63.8      698
``rec_ready`` to export                             -27.7      72
memory to tracker                                   -27.1      8
memory to arbiter                                   -24.0      27
=================================================== ========== =========

The lookup path runs 240 ps in the macro, about 260 ps through the 104-bit
compare and then about 530 ps through fifteen buffers before the select. The
key memories sit at the two ends of the macro row (key way 0 at x = 19 um, key
way 1 at x = 248 um), and the lookup image flops spread over 230 um between
them, so the compare result of way 1 crosses the die. Repair at 100% of the
endpoints gave the same WNS as at 10%.

Fix that followed (place-3): regroup the macro row by field, with the key
pair in the middle. Not run here: congestion, which the global route of this
size did not finish in 13 minutes, the clock tree and hold repair.

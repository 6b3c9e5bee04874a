place-3: macro row regrouped by field, placed timing met
========================================================

Same RTL and flow settings as place-2. Only the macro row changed: west to
east, forward way 0 (MY) with forward way 1 (R0), key way 0 (MY) with key way
1 (R0), reverse way 0 (MY) with reverse way 1 (R0). The hit decision now
starts at the centre of the row and each record field is selected in its own
pair's channel.

=========================== ============ ============ ============
Stage                       place-2 WNS  place-3 WNS  place-3 TNS
=========================== ============ ============ ============
global placement (ps)       -256.2       -56.9        -14,677
repair (ps)                 -64.5        +10.3        0
detailed placement (ps)     -63.8        +5.9         0
=========================== ============ ============ ============

Tool lines after detailed placement::

    worst slack max 5.94
    tns max 0.00
    worst slack min -6.83
    Design area 24916 um^2 52% utilization.

Worst groups after detailed placement, none failing:

=================================== ========== ===========================================
Group                               Worst (ps) Path
=================================== ========== ===========================================
memory to arbiter                   +5.9       key way 1 read data to the next address
stash to join                       +15.8      stash read select to the join input
``rec_ready`` to export             +16.8      to the queue write pointer
memory to lookup image              +18.2      key way 0 read data to the update input
=================================== ========== ===========================================

Placed design: 58,883 instances (7 macros, 4,138 taps, 6,664 repair buffers,
13,149 flops, 20 clock gates), 47,797 synthesized logic cells, SLVT 8.0% of
the 54,738 instances with Liberty, 52% utilization of a 278.2 x 172.3 um
core, die 282.5 x 176.6 um (aspect 1.600), 12 chains of 1,095 and 1,096
flops. The banned-cell check, the SLVT check and the floorplan check pass
after every stage.

Hold at SS is -6.8 ps before the clock tree and hold repair, and nothing
here is timed with a built tree or extracted parasitics. Not run: the clock
tree, hold repair, global and detailed routing, congestion, hold at FF.

The picture is ``place-3.png``, drawn by ``make image`` from the detailed
placement.

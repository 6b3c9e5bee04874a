full-2: pin edges clear of grid stacks, repair judged on its route
==================================================================

RTL 6d078e6 (frozen), flow of commit de45a7d. Every stage ran under make
from the committed scripts, 8 threads, restarting at the grid stage.

Changes from full-1
-------------------

- Grid: every violation left in full-1's later routing rounds lay along the
  pin edge of ``u_key_way0.u_macro`` (x = 128.74 um), beside the M4-to-M9
  stacks of the VDD strap at x = 128.56 to 129.56 um, one stack every
  0.768 um up the edge (for example ``Metal Spacing net:VDD
  net:u_flow_table.forward_read[181]`` on M6 at 128.600 um). Three other
  macros have a strap within 0.3 to 0.7 um of their pin edge. The grid stage
  now removes stack shapes whose centre lies within 2.5 um of a macro pin
  edge::

      pdn: 3320 stack shapes removed beside macro pin edges
      pdn: u_flow_table.u_key_way0.u_macro keeps 94 VDD stacks
      pdn: u_flow_table.u_key_way0.u_macro keeps 188 VSS stacks
      [INFO PSM-0040] All shapes on net VDD are connected.
      [INFO PSM-0040] All shapes on net VSS are connected.

  The stage fails if a macro keeps no stack of a supply; with the clearance
  set to 20 um it failed as it should (``pdn: FAIL, a macro has lost every
  stack of a supply``, exit 1).
- Global-route repair: in full-1 one round of repair reached -6.4 ps on its
  estimate, but the new and moved nets took detours once routed again and
  setup fell back to -126.7 ps with 21 slew misses. Each round is now judged
  on its own new route, and up to three rounds run.
- Detailed route: bounded at 20 rounds, with the database saved whatever
  is left, for the ECO stage.

Stages
------

=============================== ============================================================
Stage                           Result
=============================== ============================================================
synthesis to clock tree         unchanged from full-1: tree stage setup +11.2 ps (SS), hold
                                +22.6 ps (SS) and +5.0 ps (FF)
global route and repair         no overflow; before repair -299.2 ps at SS; round 1
                                -60.4 ps with 1 slew miss; round 2 +5.1 ps with none; hold
                                +19.7 ps (SS), +4.7 ps (FF); 62,751 instances, 53%, SLVT
                                9.2%
detailed route                  40,100 violations after the first round (40,441 in full-1),
                                most of them on M2 at pin access
=============================== ============================================================

Tool lines of the global-route repair::

    route_global: before repair: slow corner, setup WNS -299.2 ps, TNS -32455.2 ps, hold WNS -6.5 ps, TNS -6.5 ps
    route_global: round 1, setup WNS -60.4 ps, 1 slew misses
    route_global: round 2, setup WNS 5.1 ps, 0 slew misses
    route_global: slow corner, setup WNS 5.1 ps, TNS 0.0 ps, hold WNS 19.7 ps, TNS 0.0 ps
    route_global: fast corner, setup WNS 158.0 ps, TNS 0.0 ps, hold WNS 4.7 ps, TNS 0.0 ps

Clean rebuild
-------------

``make signoff`` ran at 4 threads from a fresh clone of de45a7d with an
empty build folder, beside this run. It rebuilt the libraries, synthesis,
floorplan, grid, placement, scan, clock tree and global route in 42 minutes
and reached the same figures (global route +5.1 ps and +19.7 ps at SS,
+158.0 ps and +4.7 ps at FF). It was stopped in detailed routing so that
the machine's memory (41 of 47 GB in use with both routes) and cores served
this run; it did not reach GDS or the sign-off command.

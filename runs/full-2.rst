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

Detailed route, final files and sign-off
----------------------------------------

The route converged: 40,100, 10,853, 10,111, 1,395, then 200, 110, 66, 23,
18, 9, 9 and 0 after the twelfth round (full-1: 151 after round 8, then 8 to
27 without end)::

    route_detail: routed: 9330 s
    route_detail: 0 routing violations left
    final: 60322 nets in the SPEF, 60322 routed signal nets
    gds: build/flow/final/fulvetta_fpe.gds written with 1000521 vias in 29 s

``signoff run`` in full, both modes, every corner, 8 threads. Lines of the
checks that failed::

    FAIL  structure    6 of 7 items passed
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": desc_data[169], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1570 crossings with no [[crossing]] entry: ...
    FAIL  electrical   4 of 13 items passed
            fail slew/func/SS: 277 pins over; worst _54391_/B 0.4256 ns (at most 0.32)
            fail capacitance/func/FF: 1 pins over; worst _51029_/Y 23.16 fF (at most 23.04)
            fail port_buffers: 31 ports meet logic with no buffer or pad between: desc_valid, rec_ready, ...
    FAIL  slack        28 of 36 items passed
            fail setup/func/SS: -0.1149 ns (at least 0), u_flow_table.record_reverse6$_DFF_P_/QN to u_flow_table.u_fwd_way1.u_macro/wd_in[16]; 980 of 27915 endpoints miss
            fail hold/func/FF: -0.006711 ns (at least 0), ...; 15 of 27906 endpoints miss
            fail hold/shift/SS: -0.15699 ns (at least 0), u_ring_node.fetch_acknowledge$_SDFF_PN0_/QN to u_ring_bridge.u_fetch_acknowledge_sync.stage1$_DFF_P_/D; 76 of 27906 endpoints miss
            fail output_hold/shift/SS: -0.078235 ns (at least 0), u_ring_node.address[4]$_DFFE_PP_/QN to scan_out[0]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 212.43 ps (at most 60), u_flow_table.u_arbiter.address[0]$_DFFE_PP_/CLK; 21 of 13149 pins over

Passed: lock, design, size, bench, placement, coverage, equiv, lvs (metal
and vias traced to the cells' pins; the kit has no LVS deck), grid,
parasitics, corners, constrained, exceptions, sdc, power, macros, ir,
routing. Antenna is not applicable (the kit has no antenna rules).

Structure and crossings were the configuration's: the unread inputs are the
descriptor's unused flags and reserved bits, and the three handshakes and
two reset synchronizers had no entries. With those added, a run of the two
checks alone passed (``PASS structure 7 of 7``, ``PASS crossings 9 of 9``).

Own checks on the final layout: banned cells none, SLVT 9.2%, floorplan and
chains pass (the M8 and M9 rule of the floorplan check first stopped on an
odb method that routed wires lack, and now walks each wire by decoder), scan
shift simulation passes (``SCAN SHIFT PASS: 12 chains, 2256 edges``), reset
four-state simulation passes, clock tree 438.3 ps and 121.9 ps (a miss), and
the idle-to-full power ratio misses::

    POWER RATIO FAIL: standard-cell idle 2.381 mW, load 15.443 mW, ratio 15.42% (limit 15%)

Next: an ECO round on the final layout with the SPEF: slew and setup repair
at SS, hold at FF in func and in shift, port buffers, the clock net behind
the arbiter's address registers, then the final files and sign-off again.

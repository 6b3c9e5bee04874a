gr-1: port buffers at the tree stage and hold in shift at global route
======================================================================

Flow of commit 32e2c39, the clock-tree and global-route scripts run by
hand into a scratch folder from run full-3's placed database, 4 threads;
judged at global route only, as the changes are to the stages before
routing.

- Port buffers, at the clock-tree stage ahead of its repair::

      cts: 207 port buffers
      cts: slow corner, setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 19.9 ps, TNS 0.0 ps
      cts: fast corner, setup WNS 198.8 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps

  (full-3: +9.9, +19.9 and +4.4 ps without them). Here 207 ports meet
  logic before repair, against 25 at the final layout, where repair had
  buffered the rest.
- Hold in shift inside each global-route repair round, with the scan enable
  held at the scan flops only, then func hold again::

      route_global: shift before hold repair: slow corner, setup WNS 825.1 ps, TNS 0.0 ps, hold WNS -139.7 ps, TNS -6875.8 ps
      route_global: shift after hold repair: slow corner, setup WNS 825.1 ps, TNS 0.0 ps, hold WNS 16.1 ps, TNS 0.0 ps
      route_global: shift after hold repair: fast corner, setup WNS 917.3 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps
      route_global: after repair round 1: slow corner, setup WNS -33.9 ps, TNS -33.9 ps, hold WNS 16.1 ps, TNS 0.0 ps
      route_global: after repair round 1: fast corner, setup WNS 139.1 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps

  Round 1 left -33.9 ps of setup and 3 slew misses on its new route
  (full-3: -1.2 ps and none), so a second round followed, and the stage
  ended clean, with more room than full-3's (+23.8, +20.7 and +3.6 ps)::

      route_global: round 2, setup WNS 36.4 ps, 0 slew misses
      route_global: slow corner, setup WNS 36.4 ps, TNS 0.0 ps, hold WNS 16.1 ps, TNS 0.0 ps
      route_global: fast corner, setup WNS 187.6 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps

  The placed cells took 25,659 um2, 54% of the core.
- Leakage swaps before the rounds failed here twice: the next repair stopped
  with ``[ERROR EST-0104] inconsistent parasitics state``, whether or not
  the global-route estimate was made again after the swaps. They stay in
  the ECO stage, whose parasitics come from the SPEF.

No detailed route or sign-off has run on these stages yet; the next full
rebuild is their first.

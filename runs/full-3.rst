full-3: make signoff from a clean checkout, to GDS and a verdict
================================================================

RTL 6d078e6 (frozen), flow of commit 25e2ba4. ``make signoff THREADS=8``
in a fresh clone with no build folder: every stage from the approved list
to GDS and the hand-off views, then ``signoff run`` in full (both modes,
every corner) and the project's own checks on the final layout, in
4 h 07 min.

Changes from full-2
-------------------

- Synthesis without the fsm pass, so that the insert engine's and sweeper's
  state registers keep the RTL's encoding (design review P-9): 47,953
  logic cells and 13,144 flops (full-2: 47,865 and 13,148).
- The grid stage also removes the lone M8-to-M9 vias of the cleared stacks
  (``pdn: 3654 stack shapes removed beside macro pin edges``; full-2: 3,320).
- Global-route repair with a 20% slew and load margin and 40 ps of setup
  margin, after full-2's worst extracted path lost 204 ps against its
  estimate, 107 ps of it on one net routed at 45 fF against 26 estimated.

Stages
------

=============================== ============================================================
Stage                           Result
=============================== ============================================================
synthesis                       47,953 logic cells, 52,524 instances, 89 s
floorplan                       core 278.100 x 172.260 um, die 282.420 x 176.580 um
                                (aspect 1.599)
clock tree and repair           setup +9.9 ps (SS), hold +19.9 ps (SS) and +4.4 ps (FF);
                                62,537 instances
global route and repair         no overflow; before repair -152.1 ps at SS; round 1 -1.2 ps,
                                round 2 +23.8 ps, no slew misses; hold +20.7 ps (SS),
                                +3.6 ps (FF); 63,187 instances, 53%, SLVT 9.7%
detailed route                  38,725, 10,870, 9,888, 1,221, 529, 392, 267, 214, 103, 86,
                                60, 21, 8, 8, 1, 1, 0 after the seventeenth round, 9,254 s
final files                     60,758 nets in the SPEF, all routed; GDS with 980,259 vias
=============================== ============================================================

Sign-off
--------

Verdict line::

    SIGNOFF FAIL fulvetta_fpe (not signed off): 21 passed; failed: crossings, drc, record; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures beside full-2's:

=============================== ======================== ========================
Item                            full-2                   full-3
=============================== ======================== ========================
setup at SS, func               -114.9 ps, 980 endpoints -81.3 ps, 194 endpoints
hold at FF, func                -6.7 ps, 15 endpoints    -16.0 ps, 74 endpoints
hold in shift, SS               -157 ps, 76 endpoints    -148.6 ps, 76 endpoints
slew at SS                      277 pins                 91 pins (worst 395.7 ps)
ports without a buffer          31                       23
clock slew at TT                212.4 ps, 21 pins        96.2 ps, 12 pins
DRC markers judged              42 (M8.A.1)              0
RTL match                       9,143 registers differ   75 registers undecided,
                                                         624 macro inputs differ
=============================== ======================== ========================

- drc failed only because its pending row no longer had anything to hold:
  the grid remnants are gone. The row is removed.
- crossings: scan chain 0 now ends on ``u_ring_node.timeout[4]`` (the
  stitch orders by location, and the netlist changed), so the entry for the
  chain's ring tail named a flop that no longer drives ``scan_out[0]``. The
  entry now names the new tail, and a run of the check alone on this layout
  passed (``PASS  crossings    9 of 9 items passed``).
- record failed because power, setup slack and wire length moved from
  full-2's recorded figures (61.6 against 63.1 mW, -81.3 against -114.9 ps,
  890,330 against 922,240 um), as the changes above intend; the record is
  to be written again on the ECO round's layout.
- rtl: the registers now pair up except 75 whose next states are undecided
  because of differences elsewhere, and 624 inputs of the reverse-record
  macros differ. One register of the RTL has no partner,
  ``u_flow_table.key_source[0]`` (the arbiter's write-source select), which
  synthesis merged or dropped; the write data of the macros that it selects
  is where the differences lie. Keeping it needs a new synthesis.
- Passed: design, size, structure, bench, coverage, placement, equiv, lvs,
  parasitics, corners, grid, power, exceptions, constrained, sdc, ir,
  macros, gatesim, routing, mutants, goals.

Own checks on the final layout: banned cells none, SLVT 9.7%, floorplan and
chains pass, scan shift simulation passes, four-state reset simulation
passes; two misses::

    clk: 12642 clock pins, insertion 403.1 ps (limit 350), skew 117.5 ps (limit 80)
    ring_clk: 509 clock pins, insertion 211.1 ps (limit 350), skew 32.7 ps (limit 80)
    POWER RATIO FAIL: standard-cell idle 2.336 mW, load 14.633 mW, ratio 15.96% (limit 15%)

Shift hold, read again
----------------------

Sign-off counts 76 hold misses in shift where the ECO trial on full-2
(run eco-2) saw four. The trial's session held ``scan_en`` at 1 on the port,
which also holds every clock gate's test enable at 1, and OpenSTA passes no
edge through a gate held so: every register behind a gate was untimed in
shift, among them the ring bridge's seed registers (-124.6 ps at SS in
sign-off). With the value put on the 13,144 scan flops' enables alone, the
same layout reads -8.16 ns of hold TNS at SS, against sign-off's -8.10 ns.
The ECO's shift round now does so.

The routed picture of this run is ``runs/full-3.png``.

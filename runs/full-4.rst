full-4: make signoff from a clean checkout, with the repairs before routing
===========================================================================

RTL 4abb197 (frozen again), flow of commit edb5e36. ``make signoff
THREADS=8 RECORD=1`` in a fresh clone with no build folder, started at
03:53. The clone was brought forward while the run went on, each time
before the stage that reads the changed files: to 6bf993a (leakage stage
margins) during the clock-tree stage, to bce6d0b (the clock tree check
reads the final SPEF) and to 322b89a (sign-off configuration and pending
list) during detailed routing. No stage that had run reads those files.

After the GDS the make run was stopped and sign-off was started by hand
with 12 jobs, beside the own checks and ``make views`` (hand-off views from
the first final folder), to end within the session. Sign-off found a loop with two drivers on ``scan_out[11]``
in the written netlist (see below), so the final stage was run again from
the leakage stage's database with commit e4fb415's ``flow/final.tcl`` into
``final_fixed``, and sign-off ran in full on that folder (``-D
final=final_fixed --record``).

Changes from full-3
-------------------

- RTL: the arbiter's record select is decoded from its key select, so
  synthesis no longer merges two equal registers (design review P-9; run
  rtl-1 passed sign-off's rtl check on the new synthesis).
- Estimates carry 13% more capacitance on M2 to M7 (design review P-10),
  and global-route repair works to a 20 ps hold margin.
- Port buffers at the clock-tree stage and the shift hold round in each
  global-route repair round (run gr-1).
- A leakage stage after detailed routing: flavour swaps chosen on the
  extraction, no new route (run leakage-2, design review P-8).
- The floorplan keeps the outline of RTL freeze (design review P-11).

Stages
------

=============================== ============================================================
Stage                           Result
=============================== ============================================================
synthesis                       48,353 logic cells, 52,973 instances, 90 s
floorplan                       solved core 278.262 um wide, frozen 278.100 x 172.260 um;
                                die 282.420 x 176.580 um (aspect 1.599)
first start                     the solved outline: the grid's connectivity check failed
                                (PSM-0069 on VDD, 23 M4 shapes at x = 53.857 um); stopped
placement                       global 332 s, repair 85 s
clock tree and repair           203 port buffers, 1,199 hold buffers; setup +10.0 ps (SS),
                                hold +27.3 ps (SS) and +5.0 ps (FF); 63,467 instances
global route and repair         no overflow; before repair -425.9 ps at SS; round 1
                                -240.5 ps (2,215 func and 743 shift hold buffers, 32 slew
                                misses), round 2 -37.6 ps, round 3 +15.2 ps, no slew misses;
                                hold +43.2 ps (SS) and +20.0 ps (FF), shift hold +20.0 ps
                                (FF); 67,234 instances, 54%, SLVT 11.4%; 3,263 s
detailed route                  41,241, 10,700, 9,784, 1,335, 383, 173, 100, 82, 68, 59, 34,
                                15, 14, 14, 1, 1, 0 after the seventeenth round, 12,254 s
leakage                         extracted: setup -2.7 ps at SS (TNS -4.0 ps), hold -0.8 ps
                                at FF; 4,866 RVT and 2,982 LVT swaps kept; after them setup
                                -1.7 ps, hold -0.8 ps; SLVT 4.8%
final files                     64,804 nets in the SPEF, all routed; 63,096 instances in the
                                netlist; GDS with 1,015,525 vias
=============================== ============================================================

The leakage stage's lines::

    leakage: extracted, before the swaps: slow corner, setup WNS -2.7 ps, TNS -4.0 ps, hold WNS 24.0 ps, TNS 0.0 ps
    leakage: extracted, before the swaps: fast corner, setup WNS 135.5 ps, TNS 0.0 ps, hold WNS -0.8 ps, TNS -0.8 ps
    leakage: 12270 cells of L SL swapped to R
    leakage: round 2, 0 swaps undone, 4866 kept, setup WNS -2.7 ps
    leakage: 5570 cells of SL swapped to L
    leakage: round 2, 0 swaps undone, 2982 kept, setup WNS -1.7 ps

On full-3 the same extraction read -81.3 ps of setup and -16.0 ps of hold
at FF; the estimates with 13% more wire capacitance and the 20 ps hold
margin brought the global route's figures within 17 ps of the extraction
(+15.2 against -1.7 ps), where full-3's were 105 ps apart.

The global route took 54 minutes against full-3's 21: each round's hold
buffers (func and shift, 20 ps) were routed again, and the first round
left 32 slew misses and -240.5 ps on the new route. The detailed route's
rounds took 25, 33, 25, 17, 7, 4, 4, 24, 11 and 11 minutes to the tenth,
where full-3's took 26, 34, 27, 16, 6, 4, 3, 3, 2 and 4, so the later
rounds here were slower on fewer violations; it ended clean in 3 h 24 min
against 2 h 34 min.

Netlist names
-------------

Sign-off's structure check on the first final folder::

    FAIL  structure    5 of 7 items passed, 28 s
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (port_buffer_19313954)
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[11]

The port buffer of ``scan_out[11]`` drives the port's net, a repair buffer
on that net drives an inner net that kept the name ``scan_out[11]``, and the
written netlist joins a net of that name to the port. The database itself
held no loop. The final stage now renames such an inner net
(``final: net scan_out[11] does not carry its port, renamed
scan_out_11_inner``), and the check passed on the new folder.

Sign-off
--------

Verdict line, on the renamed final folder::

    SIGNOFF OPEN fulvetta_fpe (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Everything that failed is on the pending list. Figures beside full-3's:

=============================== ======================== ========================
Item                            full-3                   full-4
=============================== ======================== ========================
setup at SS, func               -81.3 ps, 194 endpoints  -1.7 ps, 1 endpoint
hold at FF, func                -16.0 ps, 74 endpoints   -0.8 ps, 1 endpoint
hold in shift                   -148.6 ps (SS), 76       -0.8 ps (FF), 1 endpoint
slew at SS                      91 pins                  60 pins (worst 395.1 ps)
ports without a buffer          23                       0
clock slew at TT                96.2 ps, 12 pins         158.9 ps, 29 pins
RTL match                       75 undecided, 624 differ pass
power (workload, SS)            61.6 mW                  62.4 mW (leakage 1.51 mW)
wire length                     890,330 um               905,400 um
IR drop                         1.83%                    1.84%
DRC markers judged              0                        0
=============================== ======================== ========================

- The setup miss runs from the key way 0 macro's read data to
  ``u_flow_table.image5[376]``; the hold miss from
  ``u_flow_table.u_arbiter.address[42]`` to the scan input of
  ``u_flow_table.u_engine.victim_forward[230]``, in both modes.
- record: with ``--record`` the 19 figures were written to the record
  (committed) and not compared.
- The mutants check drew the same four survivors as full-3 (11, 18, 95,
  108) and passed at 28 of 30 and 18 of 20.
- Passed: design, size, structure, bench, placement, coverage, crossings,
  equiv, lvs, grid, parasitics, corners, rtl, exceptions, constrained, sdc,
  macros, drc, gatesim, power, routing, mutants, ir, goals.

Own checks, on the first final folder (the same database; one net name
differs): banned cells none, SLVT 4.8%, floorplan and chains pass, scan
shift simulation passes (12 chains of 1,095 and 1,096), four-state reset
simulation passes, the power ratio passes, and the clock tree misses::

    clk: 12642 clock pins, insertion 443.9 ps (limit 350), skew 200.1 ps (limit 80)
      latest  u_flow_table.u_arbiter.write_enable[2]$_SDFF_PP0_/CLK
      earliest u_flow_table.u_key_way1.u_macro/clk at 243.8 ps
    ring_clk: 509 clock pins, insertion 178.0 ps (limit 350), skew 32.9 ps (limit 80)

The power check's window reports give 2.082 mW of standard-cell power idle
and 14.728 mW under load at SS, 14.13% (full-3: 15.96%).

The routed picture of this run is ``runs/full-4.png``.

# Fulvetta-FPE

Fulvetta-FPE is a flow pairing and feature engine for a flow telemetry chip
that monitors 32 ports of 100GbE. One block serves the parser of two ports: it
takes a 192-bit packet descriptor every second cycle at 1.0 GHz, keeps up to
512 IPv4 flows in a two-way cuckoo table with a stash, and exports a 256-bit
merged record of both directions when a flow closes, ages out or is evicted.
It is built as one flat level, `fulvetta_fpe`, on ASAP7 with the approved
(restricted) cell list, about 48,000 cells and seven SRAM macros.

![Routed design, run full-2](runs/full-2.png)

Final layout (run full-2): the six lookup memories in the north row, grouped
by field with the key pair in the middle, the record queue in the south-east
corner, the standard cells below, and the M9 straps across the die.

## Status

Not signed off. The frozen RTL has been taken through every stage to the
final layout, GDS and hand-off views, and `signoff run` has run in full on
them in both modes (run full-2, flow of commit de45a7d). Detailed routing
ended clean (0 violations after 12 rounds, 2 h 35 min at 8 threads) once the
grid's stacks were cleared from the macros' pin edges. The verdict was SIGNOFF FAIL: 21 checks
passed, and rtl, structure, crossings, drc, slack, clocks and electrical
failed. Structure and crossings lacked configuration entries (the
descriptor's unused bits, the handshakes and reset synchronizers) and pass
in a run of the two alone with them added. The rtl check finds 9,143
registers whose next state differs from the RTL while equiv and gatesim
pass, a cause not yet found; DRC finds 42 M8 minimum-area markers in grid
stacks at one macro pin edge. The timing misses on the extracted layout are
open: setup -114.9 ps at SS on write data
into the macros, hold in shift into the handshake synchronizers, slew at 277
pins, 31 ports without buffers and clock slew at TT. They are listed with
their figures in `signoff/pending`; a first ECO round on this layout reached
+0.3 ps setup and +0.4 ps hold on its estimates, but its detailed route
stopped in its third pass with DRT-1231, a pin without an access point on
a net it had not touched, so the round wrote no database (runs/eco-1.rst). `make signoff` from a fresh clone rebuilt every
stage to global route with the same figures and was stopped in detailed
routing for time (runs/full-2.rst), so no clean-checkout run has yet reached
GDS.

The RTL is frozen at commit 6d078e6 (doc/plan.rst, RTL freeze). Figures
come from run full-2 unless another run is named; every run has a row in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | extracted: setup -114.9 ps at SS (980 endpoints), hold -6.7 ps at FF in func, -157 ps in shift, a miss; global route read +5.1 ps and +4.7 ps | full-2 |
| Ring clock | 100 MHz, asynchronous | met (+4,700 ps and more) | full-1 |
| Descriptor rate | 500 M descriptors/s | 500 (bench, one descriptor every two cycles) | bench workload run |
| Descriptor input delay | 400 ps | in the SDC, timed by sign-off on the final layout | full-2 |
| Record output delay | 500 ps | in the SDC, timed by sign-off on the final layout | full-2 |
| Ring port delays | 45% of the ring period | in the SDC, timed by sign-off on the final layout | full-2 |
| SLVT share | at most 32% of instances | 9.2% | full-2 |
| Banned cells | none in any netlist | none after every stage and in the final netlist | full-2 |
| Idle to full power | at most 15% | 15.42% on the final layout with extracted parasitics (idle 2.381 mW, load 15.443 mW), a miss; 12.31% on the stitched netlist with an ideal clock (power-2) | full-2 |
| Clock tree | skew 80 ps, insertion 350 ps | 121.9 ps skew, 438.3 ps insertion on the final layout, a miss; clock slew at TT up to 212.4 ps against sign-off's 60 ps at 21 pins | full-2 |
| Floorplan | aspect 1.6:1 at 54% utilization | aspect 1.600; 53.4% on the final layout | full-2 |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, no global-route overflow, 0 detailed-route violations; sign-off's routing check passes | full-2 |
| IR drop | 3% per rail | sign-off's ir check passes (static, supplies over the 26 M9 pin shapes of each net) | full-2 |
| Scan | 12 chains within 10% | 12 chains of 1,095 and 1,096; the shift simulation passes on the final layout | full-2 |
| Pin edges | descriptors west, records east, ring north | as planned, held by the floorplan check on the final layout | full-2 |
| Coverage | 90% of lines and branches | 782 of 782 lines, 348 of 349 branches (sign-off's coverage check) | bench |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | bench |
| Size | about 48,000 cells | 47,865 synthesized logic cells at stash depth 11; 58,613 instances in the final netlist without fill and taps | full-2 |

Open items, each with its figure and cause, are in `signoff/pending`. The
locked planned size of 96,000 cells is twice the 48,000 of the scope, so the
size check's bound is looser than the requirements; our own count is above.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and memory models |
| `model/` | reference model and Murphi models of the flow table |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/` | test inputs written here (`tests/cases/`) and the four-state reset simulation |

## Tools

The flow needs the machine's OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off
is the installed `signoff` command; only its SIGNOFF PASS counts as signed
off. The Murphi models need Debian's `rumur` package and run outside CI with
`make model`.

## Test command

    signoff run signoff/fulvetta_fpe.toml --only lock,design,bench,mutants,coverage

`.ci/run` runs this, the model agreement check, the four-state reset
simulation, the flow through global placement with its own checks (banned
cells, SLVT share, constraints that match nothing, unconstrained endpoints,
floorplan and scan), and `signoff run --early` on the placed database.

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make all` | approved list, synthesis, floorplan, scan, grid, placement, clock tree, routing, final files, GDS, hand-off views, checks and the picture |
| `make rebuild` | everything above from an empty build folder |
| `make signoff` | `make all`, then `signoff run` in full and the project's own checks on the final layout (outside CI; hours) |
| `make own-checks` | banned cells, SLVT share, floorplan and chains, clock insertion and skew, scan shift simulation, idle-to-full power ratio, four-state reset simulation |
| `make eco` | the ECO stage on the final database: repair at SS and FF, or the edits of `ECO_EDITS` |
| `make views` | Liberty at SS and at FF (one session each), LEF abstract, netlists, SPEF and SDC for the chip top |
| `make bench` | every bench run, the model agreement and the reset check |
| `make check-cases`, `make gatesim-cases`, `make check-cases-cts`, `make check-cases-handoff` | each check of our own failing on its bad input |
| `make model` | the two Murphi models, outside CI |

The SDC sets no limit on clock-path slew, so no clock slew script is needed.
The idle-to-full power check takes its activity from memory models whose
read data holds between reads, as an SRAM does (run power-2).

## Known weaknesses

- The CRC seeds cannot change which keys collide. The hash is affine in the
  key, so a seed only XORs every index with a constant. Only one pair of
  seeds other than the default is exercised, and 27 of the hash's 64 seed
  inputs never toggle in the bench.
- A flow that the insert engine evicts is handed to join up to about eight
  cycles after the engine stops matching it, so a newer flow of the same key
  that closes in that window can leave first.
- The DR-2 bench cases park the carried flow before its third move, so a full
  three-move displacement with packets behind it is never exercised. For the
  stash-return counterexample cases nothing seen at the ports shows that a
  swept delay hit the hazard window.
- Surviving mutants of the sign-off draw: 10 (one frame earlier for the
  engine when the sweeper hands nothing off, timing that the specification
  leaves open), 18 (queue test-mode logic, seen only with `scan_en` high,
  which the functional bench never drives), 95 and 108 (equivalent at the
  ports). The scan-only logic is exercised only by the scan shift simulation.
- The kit's file `asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib` holds the
  250407 release, whose XOR2 and XNOR2 arcs differ from the SS file
  (STA-1111), so FF timing through those cells rests on the newer release.
- The bench's memory models scramble unread data; the power check uses
  holding models instead (run power-2). Figures that rest on the SRAMs'
  abstract, typical-only models (macro delays, macro power) are estimates.
- M8 straps stand only over the macros, since M8 over the rails stops the
  grid generator (PDN-0179).
- Each stash entry's registers spread over the whole core width, which
  lengthens the gated branches of the tree; the clock tree misses both its
  limits.
- The approved list's `FILLERxp5` matches the banned `xp` pattern; it is a
  physical-only filler and the cell check exempts fillers.

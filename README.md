# Fulvetta-FPE

Fulvetta-FPE is a flow pairing and feature engine for a flow telemetry chip
that monitors 32 ports of 100GbE. One block serves the parser of two ports: it
takes a 192-bit packet descriptor every second cycle at 1.0 GHz, keeps up to
512 IPv4 flows in a two-way cuckoo table with a stash, and exports a 256-bit
merged record of both directions when a flow closes, ages out or is evicted.
It is built as one flat level, `fulvetta_fpe`, on ASAP7 with the approved
(restricted) cell list, about 48,000 cells and seven SRAM macros.

![Routed design, run full-4](runs/full-4.png)

Final layout (run full-4): the six lookup memories in the north row, grouped
by field with the key pair in the middle, the record queue in the south-east
corner, the standard cells below, and the M9 straps across the die.

## Status

Not signed off. Run full-4 is the latest: `make signoff THREADS=8
RECORD=1` from a clean checkout of commit edb5e36 (brought forward to
e4fb415 before the stages that read the later files; its record lists
each step) built every stage to the final layout and GDS. Detailed routing
ended clean after 17 rounds. After the GDS the make run was stopped to end
within the session, the final stage was run again with the net rename of
e4fb415, and `signoff run` ran in full in both modes on that folder with
`--record`, beside the own checks and `make views`, which wrote the
hand-off views from the first final folder, before the rename.

The verdict is SIGNOFF OPEN: 24 checks passed, and the three that failed,
slack, clocks and electrical, are on the pending list with their figures.
Setup misses by 1.7 ps at SS at one endpoint and hold by 0.8 ps at FF at
one endpoint in func and shift (run full-3: -81.3, -16.0 and -148.6 ps).
60 pins exceed the slew limit at SS, and clock slew at TT reaches
158.9 ps against 60 at 29 pins. rtl, structure, drc and the rest pass, and
every port meets a buffer. The own checks pass except the clock tree,
443.9 ps of insertion and 200.1 ps of skew on the final SPEF; the
idle-to-full power ratio passes at 14.13%.

Since run full-3, with the run that showed each need:

- RTL: the arbiter's record select is decoded from the key select, so no
  register is merged (run rtl-1). The RTL is frozen again at commit
  4abb197 (the plan, RTL freeze).
- Estimates carry 13% more wire capacitance, which full-3's extraction
  measured (design review P-10), and global-route repair works to a 20 ps
  hold margin; the global route's setup now lies within 17 ps of the
  extraction (+15.2 against -1.7 ps), where full-3's lay 105 ps apart.
- Port buffers at the clock-tree stage and the shift hold round in each
  global-route repair round (run gr-1).
- A leakage stage on the routed database swaps flavours on the extraction
  with no new route (runs leakage-2 and full-4).
- The final stage renames an inner net that carries a port's name, which
  the written netlist had joined to `scan_out[11]` (run full-4).
- The floorplan keeps the frozen outline (design review P-11), and the
  crossing entry for scan chain 0's ring tail names the ring node's
  registers, since the tail flop changes with the layout.

The ECO stage has not run on full-4's layout. Figures come from run full-4
(flow of commits edb5e36 to e4fb415) unless another run is named; every
run has a row in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | extracted: setup -1.7 ps at SS (1 endpoint), hold -0.8 ps at FF in func and shift (1 endpoint), a miss; global route read +15.2 ps and +20.0 ps (full-3: -81.3, -16.0 and -148.6 ps in shift) | full-4 |
| Ring clock | 100 MHz, asynchronous | met (+4,700 ps and more) | full-1 |
| Descriptor rate | 500 M descriptors/s | 500 (bench, one descriptor every two cycles) | bench workload run |
| Descriptor input delay | 400 ps | in the SDC, timed by sign-off on the final layout | full-4 |
| Record output delay | 500 ps | in the SDC, timed by sign-off on the final layout | full-4 |
| Ring port delays | 45% of the ring period | in the SDC, timed by sign-off on the final layout | full-4 |
| SLVT share | at most 32% of instances | 4.8% on the final layout (11.4% before the leakage stage) | full-4 |
| Banned cells | none in any netlist | none after every stage and in the final netlist | full-4 |
| Idle to full power | at most 15% | 14.13% on the final layout with extracted parasitics (idle 2.082 mW, load 14.728 mW, from the check's window reports); full-3: 15.96% | full-4 |
| Clock tree | skew 80 ps, insertion 350 ps | 200.1 ps skew, 443.9 ps insertion of clk on the final layout with its SPEF, a miss (ring_clk 32.9 and 178.0 ps); full-3: 134.8 and 419.1 ps | full-4 |
| Floorplan | aspect 1.6:1 at 54% utilization | die 282.420 x 176.580 um, aspect 1.599 (frozen outline); 54% at global route | full-4 |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, no global-route overflow, 0 detailed-route violations; sign-off's routing check passes, 0 judged DRC markers in the windows the deck ran on | full-4 |
| IR drop | 3% per rail | 1.84% (11.6 mV), sign-off's ir check (static, supplies over the M9 pin shapes of each net) | full-4 |
| Scan | 12 chains within 10% | 12 chains of 1,095 and 1,096; the shift simulation passes on the final layout | full-4 |
| Pin edges | descriptors west, records east, ring north | as planned, held by the floorplan check on the final layout | full-4 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (sign-off's coverage check) | full-4 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 18 of 20 (90%) | full-4 |
| Size | about 48,000 cells | 48,353 synthesized logic cells at stash depth 11; 63,096 instances in the final netlist | full-4 |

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
| `make all` | approved list, synthesis, floorplan, scan, grid, placement, clock tree, routing, leakage, final files, GDS, hand-off views, checks and the picture |
| `make rebuild` | everything above from an empty build folder |
| `make signoff` | `make all`, then `signoff run` in full and the project's own checks on the final layout (outside CI; hours); `RECORD=1` writes the record |
| `make leakage` | flavour swaps on the extracted routed database, with no new route |
| `make own-checks` | banned cells, SLVT share, floorplan and chains, clock insertion and skew, scan shift simulation, idle-to-full power ratio, four-state reset simulation |
| `make eco` | the ECO stage on the final database: repair at SS and FF, or the edits of `ECO_EDITS` |
| `make signoff-eco` | the ECO stage's final files and GDS, `signoff run` on them (`-D final=eco_final`) and the own checks |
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
- Surviving mutants of the sign-off draw (runs full-3 and full-4, as in full-2), each
  applied by hand in a scratch copy of the RTL and run through the bench
  with a digest of every output port in every cycle; no test catches them
  yet:
  - 95 (`sweep_index[1]` inverted) and 108 (bit 3 of the engine's `moves`
    forced to 0 outside a close) left the port digests of all 12 bench
    runs unchanged. By reading the RTL, 95 differs only in B slots, where
    no reader of the index acts, and 108 only in a value that the engine
    never reads, since eight moves end the displacement and every new one
    reloads the count. These are arguments and simulations, not proofs.
  - 11 (`state == SWEEP_DATA` stuck at 0 in the sweeper's `own_valid`)
    drops the sweeper's conflict check, so the engine reads or commits one
    frame earlier when it targets the slot that the sweeper is judging.
    The bench never reaches that meeting; a scratch test reached it 6
    times in 72 cases and saw the stash level and displace count differ,
    but the specification does not fix how many cycles a move takes, so no
    test may pin it.
  - 18 (`~test_mode` stuck at 1 in the record queue's enable) shows only
    with `scan_en` high, where the specification gives no functional
    outcome and sign-off's gate-level runs could not pass such a run.
  - The scan-only logic is exercised only by the scan shift simulation.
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
  limits. On run full-3's final layout the latest register was the join's
  `input_forward[36]` (419 ps at SS with derates): one net of the join's
  gated tree fans out to nine leaf buffers up to 110 um apart, and its wire
  alone costs 145 ps. The free registers are then held back by up to eight
  delay buffers at the root to match, which sets the insertion of the
  whole tree.
- The grid stage's removal of stacks beside macro pin edges depends on
  where the straps fall against the macros: a die 0.162 um wider left
  pieces of a macro's M4 supply pins unconnected (PSM-0069), so the
  floorplan keeps the outline frozen at RTL freeze.
- Global-route repair at a 20 ps hold margin put in about 4,400 hold
  buffers in func and shift (run full-4), and global and detailed routing
  took 54 minutes and 3 h 24 min, against 21 minutes and 2 h 34 min in
  run full-3.
- Run full-4's hand-off views come from its first final folder, whose
  written netlist still joined an inner net to `scan_out[11]`; they have
  not been written again from the renamed one.
- The approved list's `FILLERxp5` matches the banned `xp` pattern; it is a
  physical-only filler and the cell check exempts fillers.

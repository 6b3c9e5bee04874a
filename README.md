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

Not signed off. Run full-4 is the latest complete pass: `make signoff
THREADS=8 RECORD=1` from a clean checkout of commit edb5e36 (brought
forward to e4fb415 before the stages that read the later files; its record
lists each step) built every stage to the final layout and GDS, and
`signoff run` ran in full in both modes on its final folder with
`--record`. The verdict is SIGNOFF OPEN: 24 checks passed, and slack,
clocks and electrical failed, each on the pending list with its figure.
The own checks pass except the clock tree (443.9 ps of insertion and
200.1 ps of skew on the final SPEF); the idle-to-full ratio passes at
14.13%.

Since full-4 the flow has changed at each open item, each change tried on
full-4's or run gr-6's databases, stage by stage; no full pass has run with
them yet,
so the figures of the target table below are still full-4's:

- Clock tree (runs cts-5, cts-6 and gr-7, design review P-12): clock
  gates whose registers span more than 100 x 60 um, or stand on both sides
  of a macro, are cloned by location as ICGx4 near the root; the free
  registers are cut into groups behind buffers by the same rules; an LVT
  buffer drives the clock port's wire; leaves over 80 um are split in two;
  and after the tree the branches are balanced on the timer (delay buffers
  above late branches taken out, late branches hung one level higher,
  early branches slowed by RVT buffers below their gate, then padded). On
  gr-6's placement (run gr-7): 356.6 ps of insertion and 57.3 ps of skew on
  the estimate, which full-4's extraction would read as about 336 and
  54 ps; no register clock pin over 50 ps at TT on the estimate; an
  idle-to-full ratio of 16.40% at the tree stage, which full-4's fall to
  its final layout would bring to about 14.3%. The tree stage's netlist
  passes sign-off's equiv, rtl and structure checks.
- Timing and slew (runs leakage-3, eco-4 and gr-7, P-13): the leakage
  stage undoes swaps that break the slew limit and makes drivers of slow
  pins faster by flavour, and an ECO round now runs in every pass after
  it. On full-4's final layout that round changed 31 cells, routed clean in
  1 h 34 min, and sign-off's slack check then passed in both modes at every
  corner (+4.0 ps setup, +5.5 ps hold); 17 pins at SS stayed over the slew
  limit, all on drivers that full-4's old leakage stage had made RVT.
  Electrical repair now runs with the scan enable free, so that the cloned
  gates' test-enable pins are buffered. Run gr-7's global route met setup
  (+7.9 ps at SS) and hold (+14.9 ps at FF) on its estimate after one
  repair round with no slew miss, in 36 minutes.
- Spare cells (P-14): 76 groups of ten gates and a flop, about 1% of the
  logic area, placed before the tree (the plan, Spare cells).
- Route run time (runs route-2, place-4 and full-5): the slow late rounds
  of full-4's detailed route sat on the grid's M2-to-M9 via stacks in the
  densest bins, and placement now targets a density of 0.45. With that
  placement and gr-6's tree, the detailed route (run full-5, stopped in its
  third round) took about twice full-4's work a round for as many
  violations, and a quarter of its markers lay in 3% of the core at the
  centre, where the tree stage pulls the clock gates; the design then had
  344 clock nets with the builder's double-spacing rule against full-4's
  114. Without that rule the router's first two rounds on the new tree
  took 2 h of CPU in 16 minutes, for 5,014 violations after the second,
  against 9 h 31 min of CPU for full-5's second round alone and 7 h 24 min
  for full-4's first two (run route-3); the tree stage now builds without
  it. The whole detailed route without the rule then ended clean in eight
  rounds and 27 min 36 s (full-4: 3 h 24 min); the stages after it have
  not run on that layout.
- Hand-off views (run views-1), integration notes, the analyses of the
  requirements' risks (runs analysis-idle, -update, -latency, -lookup,
  -hash), bench cases for the listed test gaps, proofs for two surviving
  mutants (`make formal`) and faults for every own check are in place.

Figures come from run full-4 (flow of commits edb5e36 to e4fb415) unless
another run is named; every run has a row in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | extracted: setup -1.7 ps at SS (1 endpoint), hold -0.8 ps at FF in func and shift (1 endpoint), a miss; after the ECO round on the same layout sign-off's slack check passes (+4.0 and +5.5 ps) | full-4; eco-4 |
| Ring clock | 100 MHz, asynchronous | met (+4,700 ps and more) | full-1 |
| Descriptor rate | 500 M descriptors/s | 500 (bench, one descriptor every two cycles) | bench workload run |
| Descriptor input delay | 400 ps | in the SDC, timed by sign-off on the final layout | full-4 |
| Record output delay | 500 ps | in the SDC, timed by sign-off on the final layout | full-4 |
| Ring port delays | 45% of the ring period | in the SDC, timed by sign-off on the final layout | full-4 |
| SLVT share | at most 32% of instances | 4.8% on the final layout (11.4% before the leakage stage) | full-4 |
| Banned cells | none in any netlist | none after every stage and in the final netlist | full-4 |
| Idle to full power | at most 15% | 14.13% on the final layout with extracted parasitics (idle 2.082 mW, load 14.728 mW, from the check's window reports); 13.71% with an idle window that opens on a stash entry that cannot return (bench test `idle_stash`, same layout) | full-4; power check on full-4 |
| Clock tree | skew 80 ps, insertion 350 ps | 200.1 ps skew, 443.9 ps insertion of clk on the final layout with its SPEF, a miss (ring_clk 32.9 and 178.0 ps); the new tree stage on gr-6's placement: 57.3 and 356.6 ps on the estimate, not yet on a routed layout | full-4; gr-7 |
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
| `tests/` | test inputs written here (`tests/cases/`), the four-state reset simulation, faults for the own checks (`tests/faults/`), proofs (`tests/formal/`) and the one-slice top (`tests/top/`) |
| `views/` | hand-off views of the final layout, generated by `make views` and compared with each build by sign-off |

## Tools

The flow needs the machine's OpenROAD, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off
is the installed `signoff` command; only its SIGNOFF PASS counts as signed
off. The Murphi models need Debian's `rumur` package and run outside CI with
`make model`; the proofs of `make formal` need SymbiYosys (`sby`) with
Yosys's ABC.

## Test command

    signoff run signoff/fulvetta_fpe.toml --only lock,design,bench,mutants,coverage

`.ci/run` runs this, the model agreement check, the four-state reset
simulation, the flow through global placement with its own checks (banned
cells, SLVT share, constraints that match nothing, unconstrained endpoints,
floorplan and scan), and `signoff run --early` on the placed database.

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make all` | approved list, synthesis, floorplan, scan, grid, placement with spare cells, clock tree, routing, leakage, ECO round, final files, GDS, hand-off views, checks and the picture |
| `make rebuild` | everything above from an empty build folder |
| `make signoff` | `make all`, then `signoff run` in full and the project's own checks on the final layout (outside CI; hours); `RECORD=1` writes the record |
| `make leakage` | flavour swaps on the extracted routed database for leakage and slew, with no new route |
| `make eco` | the closing ECO round on the leakage stage's database: slew, setup and hold, and an incremental route where cells changed; `ECO_EDITS` (a Tcl file) replaces the repair |
| `make own-checks` | banned cells, SLVT share, floorplan and chains, clock insertion and skew, scan shift simulation, idle-to-full power ratio, four-state reset simulation; `make own-check-cells` and the like run one |
| `make views` | Liberty at SS and at FF (one session each), LEF abstract, top SDC per corner, netlists, SPEF, GDS and the check of the written views |
| `make views-copy` | copies the built abstract, Liberty views and top SDC over the committed ones in `views/`, after a pass that changes the layout |
| `make bench` | every bench run, the model agreement and the reset check |
| `make formal` | proofs that mutants 95 and 108 change no port and that `scan_en` disables the memories and opens every clock gate (outside CI, about 16 minutes) |
| `make check-cases`, `make gatesim-cases`, `make check-cases-cts`, `make check-cases-handoff` | each check of our own failing on its bad input |
| `make model` | the two Murphi models, outside CI |

The SDC sets no limit on clock-path slew, so no clock slew script is needed.
The idle-to-full power check takes its activity from memory models whose
read data holds between reads, as an SRAM does (run power-2).

## Known weaknesses

- The CRC seeds cannot change which keys collide. The hash is affine in the
  key, so a seed only XORs every index with a constant. The bench's `seeds`
  run writes four seed pairs through the ring across core resets, and all
  64 seed inputs now toggle; its probes tell seeds apart only by the low
  8 bits of the CRC, which is all the index uses.
- The interface now fixes the order of one key's records (Record order and
  latency): a flow ends by cycle 4 of the first descriptor of its key that
  it does not hold, so records leave in descriptor order, evictions by the
  insert engine included. A flow whose descriptors arrive in every accept
  slot keeps the engine busy, and its evict record waits as long as the
  stream lasts; the specification sets no bound on that.
- The nine-cycle latency from acceptance to the record write is checked at
  the record ports on closing descriptors only, where `rec_ready` has been
  high for 256 cycles; that the queue is then empty is an argument, not a
  proof.
- Surviving mutants of sign-off's draw (runs full-3 and full-4):
  - 95 (`sweep_index[1]` inverted) and 108 (bit 3 of the engine's `moves`
    forced to 0 outside a close) are proved to change no output of the
    flow table and the insert engine (`make formal`; 108 unbounded from a
    start with every register at zero; 95 in three machine-checked parts
    whose joining over time is argued in the script). Sign-off still
    counts them as survivors.
  - 11 (`state == SWEEP_DATA` stuck at 0 in the sweeper's `own_valid`)
    makes the engine read one frame earlier when it targets the slot that
    the sweeper is judging. The bench test `sweep_meeting` reaches that
    meeting 59 times in 60 cases and checks every record, the counters and
    the stash, and passes on the mutant too: no outcome that the
    specification fixes changes, since it leaves the cycles of a move
    open. The test has no bench run, since design.json holds the twelve
    that sign-off allows.
  - 18 (`~test_mode` stuck at 1 in the record queue's enable) shows only
    with `scan_en` high, where the interface now says the state is
    undefined; `tests/formal/scan_memories.sh` proves that `scan_en` high
    disables every memory and opens every gate, and fails on the mutant,
    but sign-off's draw does not run it.
  - The scan-only logic is exercised only by the scan shift simulation.
- The kit's file `asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib` holds the
  250407 release, whose XOR2 and XNOR2 arcs differ from the SS file
  (STA-1111), so FF timing through those cells rests on the newer release.
- The bench's memory models scramble unread data; the power check uses
  holding models instead (run power-2). Figures that rest on the SRAMs'
  abstract, typical-only models (macro delays, macro power) are estimates,
  and sign-off's 62.4 mW of workload power includes 21.0 mW of the assumed
  3 mW a macro.
- M8 straps stand only over the macros, since M8 over the rails stops the
  grid generator (PDN-0179).
- The clock tree misses both limits on full-4's layout. The new tree stage
  (runs cts-6 and gr-7) meets them on the estimate with about 14 ps of
  insertion to spare once scaled by full-4's extraction, and no register
  clock pin over 50 ps at TT; none of it is measured on a routed layout
  yet. The balance's rounds interact (each hoist loads the level above),
  so its result depends on the placement; trials that padded every early
  branch or built an own trunk diverged (run cts-6). Macro clock pins are
  still hung on the tree from estimates, not from extracted latencies.
- The grid stage's removal of stacks beside macro pin edges depends on
  where the straps fall against the macros, so the floorplan keeps the
  outline frozen at RTL freeze.
- Routing takes most of a pass: global route with repair 54 minutes and
  detailed route 3 h 24 min in full-4, and the ECO round's route 1 h
  34 min on full-4's layout even for 31 cells (run eco-4), since each of
  its first rounds works over the whole die. With the new tree and the
  builder's spacing rule the detailed route worked about twice as hard a
  round (run full-5); without the rule the whole route ended clean in
  27 min 36 s (run route-3), but no ECO round or sign-off has run after
  it, so whether a full pass fits one working session is not yet shown.
- A chip top that reads the views sees port paths up to 21.2 ps more
  optimistic in hold at FF than flat timing (run views-1), and the views
  hold no shift-mode model.
- The approved list's `FILLERxp5` matches the banned `xp` pattern; it is a
  physical-only filler and the cell check exempts fillers.
- Sign-off's faults check cannot yet run the clock tree check's fault: the
  check fails on full-4's clean layout (pending).

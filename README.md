# Fulvetta-FPE

Fulvetta-FPE is a flow pairing and feature engine for a flow telemetry chip
that monitors 32 ports of 100GbE. One block serves the parser of two ports: it
takes a 192-bit packet descriptor every second cycle at 1.0 GHz, keeps up to
512 IPv4 flows in a two-way cuckoo table with a stash, and exports a 256-bit
merged record of both directions when a flow closes, ages out or is evicted.
It is built as one flat level, `fulvetta_fpe`, on ASAP7 with the approved
(restricted) cell list, about 48,000 cells and seven SRAM macros.

![Routed design, run full-11](runs/full-11.png)

Final layout (run full-11): the six lookup memories in the north row, grouped
by field with the key pair in the middle, the record queue in the south-east
corner, the standard cells below, and the M9 straps across the die.

## Status

Signed off as release 1.0.1 (`VERSION` 1.0.1; the release note,
Fulvetta-FPE 1.0.1 release note, in `doc/`). Run full-11 is its release
run, in a fresh clone of commit 798b9e4 beside the project's checkout
with an empty build folder:

- `make signoff THREADS=8 RECORD=1 RELEASE=1` built every stage from the
  approved list to the views in 1 h 47 min. Its sign-off step stopped at
  once with `SIGNOFF ERROR` (the command records in no release run; that
  Makefile still ended with status 0, and now stops on the pair), and the
  own checks then passed on the final layout: the clock tree (345.7 ps of
  insertion, 75.5 ps of skew), the idle-to-full power ratio (14.27%),
  banned cells, SLVT share (1.4%), floorplan and chains, the scan shift
  simulation, the four-state reset, and the one-slice top, whose 3,958
  port paths of both modes read 0.99 to 1.67 ps less slack on the views
  than flat at SS and FF.
- In the same clone, `signoff run signoff/fulvetta_fpe.toml --record`, as
  `make signoff RECORD=1` runs it on an up-to-date build, read `SIGNOFF
  PASS fulvetta_fpe: 30 passed; not applicable: frozen, antenna, levels,
  record`: slack, clocks, electrical, drc, lvs, routing, ir, power, faults
  (every own check's fault fails as it should) and the committed views
  (`rebuilt`, 9 of 9) among them, in both modes at every corner; record
  wrote 20 figures and compared none. Its record is `runs/signoff.csv`.
- Side by side with it, `signoff run signoff/fulvetta_fpe.toml --release`
  on a clean checkout of 798b9e4 beside the project's checkout, with the
  clone's build folder, read `SIGNOFF PASS fulvetta_fpe: 31 passed; not
  applicable: frozen, antenna, levels`, lock, rebuilt (9 of 9 views) and
  record (22 of 22 items) among them. Its record check compared the
  figures with the record committed at 798b9e4, run full-8's.

The layout equals run eco-6's (the netlist and DEF byte for byte).
Run full-11's record (`runs/full-11.rst`) lists each step.

Release 1.0.1 keeps 1.0's RTL and constraints. Its hand-off views are
built from the block's own timing in both modes (run views-2: the 1.0
views read up to 58.9 ps more slack than flat timing at the data ports
and 278.9 ps at the reset inputs), and its layout comes from a flow with
three fixes, each from a run that failed: the clock tree's scan reorder
removes unloaded shift-hop buffers by name (runs full-9 and cts-8), the
macro clock trim and setup by flavour moved from the ECO round to the
leakage stage (runs full-10 and eco-5), and the ECO round buffers the nets
still near the slew limit on the extraction (run eco-6). Release 1.0 was
run full-8's layout, signed off at commit f6183a6.

What changed since run full-4, stage by stage:

- Clock tree (runs cts-6, cts-7, finish-1, full-6 and full-7, design
  review P-12): clock gates whose registers span more than 100 x 60 um, or
  stand on both sides of a macro, are cloned by location near the root;
  the free registers are cut into groups behind buffers by the same rules;
  every gate whose output wire spans over 30 um drives it through an LVT
  BUFx16f beside it; the levels above the gates are SLVT; leaves over
  80 um are split in two; the branches are balanced on the timer; the
  tree's nets carry no non-default rule; and the leakage stage trims the
  macros' clock buffers by flavour on the extraction into the registers'
  window. On full-11's final layout: 345.7 ps of insertion and 75.5 ps of
  skew (limits 350 and 80; full-4: 443.9 and 200.1), 44.4 ps of clock
  slew at TT (limit 60; full-4: 158.9).
- Timing and slew (runs leakage-3, eco-4, full-6, full-7, full-8, eco-5,
  eco-6 and full-11, P-13 and P-17): the leakage stage undoes swaps that
  break the slew limit, trims the macros' clock buffers and brings setup to
  the ECO round's margin by flavour, all with no new route; the ECO round
  repairs what the extraction still shows and buffers the nets still near
  the slew limit; a setup swap stage makes the data cells of the last
  paths SLVT on the extraction. Sign-off's slack, electrical and clocks
  checks pass in both modes at every corner: setup +9.9 ps at SS, hold
  +3.1 ps at FF in shift and +4.2 ps in func, no slew or load miss,
  port skew 35.0 ps (limit 50).
- Idle power (runs full-7, leakage-4, full-8 and full-11, P-8 and P-15):
  the leakage stage swaps in eight interleaved batches, so that the cells
  of one path are not undone together; on full-11's final layout the
  idle-to-full ratio reads 14.27% (full-8: 14.37%, full-7: 15.27%).
- Route run time (runs route-2, route-3, full-5, full-6, full-7 and
  full-8): the builder's double-spacing rule on 330 clock-root nets made
  each detailed route round twice as slow at the core's centre; without
  it the detailed route ends clean in 8 rounds and 26 to 35 minutes
  (full-4: 17 rounds, 3 h 24 min). The ECO round's incremental global
  route may end with a small overflow, which its detailed route mends.
- Spare cells (P-14): 76 groups of ten gates and a flop, about 1% of the
  logic area, placed before the tree (the plan, Spare cells).
- Hand-off views (run views-2, design review P-16): every Liberty arc
  from the block's own timing with its derates, late paths for setup,
  early paths for hold, the top's drive at the pin taken out; shift views
  beside the func ones; all under sign-off's `rebuilt` check, and the
  one-slice top as an own check with the 1.0 views as its fault. Since
  release 1.0.1 each mode and corner is handed off as a Liberty pair, a
  max library with the late output tables and a min library with the
  early ones (`fulvetta_fpe_SS_max.lib` and `fulvetta_fpe_SS_min.lib`, and
  so on), with no conditional timing group. Integration notes
  (figures of full-11), the analyses of the specification's risks (runs
  analysis-idle, -update, -latency, -lookup and -hash, on full-8's
  layout), bench cases for the listed test gaps, proofs for two surviving
  mutants (`make formal`) and faults for every own check are in place.

Figures come from run full-11 (built and signed off at commit 798b9e4)
unless another run is named; every run has a row in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | extracted, sign-off: setup +9.9 ps at SS, hold +3.1 ps at FF (shift) and +4.2 ps (func) | full-11 |
| Ring clock | 100 MHz, asynchronous | met: sign-off's slack check times every path of both clocks in both modes | full-11 |
| Descriptor rate | 500 M descriptors/s | 500 (bench, one descriptor every two cycles) | full-11 (sign-off's bench) |
| Descriptor input delay | 400 ps | in the SDC, timed by sign-off on the final layout | full-11 |
| Record output delay | 500 ps | in the SDC, timed by sign-off on the final layout | full-11 |
| Ring port delays | 45% of the ring period | in the SDC, timed by sign-off on the final layout | full-11 |
| SLVT share | at most 32% of instances | 1.4% of instances on the final layout | full-11 |
| Banned cells | none in any netlist | none after every stage and in the final netlist | full-11 |
| Idle to full power | at most 15% | 14.27% on the final layout with extracted parasitics at SS (idle 2.198 mW, load 15.406 mW) | full-11 |
| Clock tree | skew 80 ps, insertion 350 ps | 75.5 ps skew, 345.7 ps insertion of clk on the final layout with its SPEF (ring_clk 38.3 and 203.2 ps); clock slew at TT 44.4 ps (limit 60) | full-11 |
| Floorplan | aspect 1.6:1 at 54% utilization | die 282.420 x 176.580 um, aspect 1.599 (frozen outline); 54.6% on the final layout | full-11 |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, no overflow in the global route, 0 detailed-route violations, 0 in the ECO round's route; sign-off's routing and drc checks pass | full-11 |
| IR drop | 3% per rail | 1.78% on VDD (11.2 mV) and 1.02% on VSS, sign-off's ir check (static, supplies over the M9 pin shapes of each net) | full-11 |
| Scan | 12 chains within 10% | 12 chains of 1,095 and 1,096; the shift simulation passes on the final layout | full-11 |
| Pin edges | descriptors west, records east, ring north | as planned, held by the floorplan check on the final layout | full-11 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (sign-off's coverage check) | full-11 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 18 of 20 (90%) | full-11 |
| Size | about 48,000 cells | 48,353 synthesized logic cells at stash depth 11; 63,236 instances in the final netlist | full-11 |

Open items are in `signoff/pending`; one row is left. The locked planned
size of 96,000 cells is twice the 48,000 of the specification's scope, so
the size check's bound is looser than the specification; the project's
own count is above.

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

Sign-off in full, with the whole flow and the own checks, is `make signoff
THREADS=8 RECORD=1`, which writes the record (`runs/signoff.csv`). A
release then commits the record and runs `make signoff THREADS=8
RELEASE=1`, which applies the release bars (`signoff run
signoff/fulvetta_fpe.toml --release`): the command refuses both in one run,
and the Makefile stops on the pair. The target fails unless the verdict is
`SIGNOFF PASS` and every own check passes. On 15 cores run
full-11 took 1 h 47 min from an empty build folder to the views, 59 min
of sign-off (side by side with the release check) and 18 min of own
checks.

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make all` | approved list, synthesis, floorplan, scan, grid, placement with spare cells, clock tree, routing, leakage, ECO round, setup swaps, final files, GDS, hand-off views, checks and the picture |
| `make rebuild` | everything above from an empty build folder |
| `make signoff` | `make all`, then `signoff run` in full and the project's own checks on the final layout (outside CI; hours); `RECORD=1` writes the record, `RELEASE=1` applies the release bars (not both in one run) |
| `make leakage` | flavour swaps on the extracted routed database for leakage (in eight batches), slew, the macro clock trim and setup, with no new route |
| `make swap` | setup by flavour on the extracted ECO database: data cells of the last paths made SLVT, with no new route |
| `make eco` | the closing ECO round on the leakage stage's database: slew (with buffers for the nets still near the limit on the extraction), setup and hold, and an incremental route where cells changed; `ECO_EDITS` (a Tcl file) replaces the repair |
| `make own-checks` | banned cells, SLVT share, floorplan and chains, clock insertion and skew, scan shift simulation, idle-to-full power ratio, four-state reset simulation, the one-slice top of the views against flat timing; `make own-check-cells`, `make own-check-top` and the like run one |
| `make views` | LEF abstract, netlists, SPEF and GDS; Liberty pair (max and min library) and top SDC of `func` and `shift` at SS and at FF (one session each, then a session that takes out the top's drive at the pins); the check of the written views |
| `make views-copy` | copies the built abstract, Liberty pairs and top SDC over the committed ones in `views/`, after a pass that changes the layout |
| `make bench` | every bench run, the model agreement and the reset check |
| `make formal` | proofs that mutants 95 and 108 change no port and that `scan_en` disables the memories and opens every clock gate (outside CI, about 16 minutes) |
| `make check-cases`, `make gatesim-cases`, `make check-cases-cts`, `make check-cases-handoff` | each of the project's own checks failing on its bad input |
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
  and sign-off's 62.1 mW of workload power includes 21.0 mW of the assumed
  3 mW a macro.
- M8 straps stand only over the macros, since M8 over the rails stops the
  grid generator (PDN-0179).
- The clock tree meets its insertion limit by 4.3 ps on full-11's layout
  (345.7 ps against 350, counted from the clock port with the 5% late
  derate; full-8: 347.4 ps). The tree's wires read about 3% over the tree
  stage's estimate without the spacing rule (runs finish-1 and full-7),
  and the balance's rounds interact (each hoist loads the level above), so
  its result depends on the placement; on full-6's layout the same tree code without gate
  drivers read 415.5 ps, where one gate's long output wire was routed
  slow. The macros' clock buffers are hung from estimates at the tree stage
  and trimmed only by flavour in the leakage stage (three levels at most),
  so a macro whose clock is too late for an SLVT path stays late.
- The flow repeats at a pinned thread count only as far as the runs show:
  run full-11's clock tree equalled run full-10's byte for byte, and its
  stages' figures equalled those of runs full-10 and eco-6 (its final
  netlist and DEF equal run eco-6's byte for byte).
  Two faults of that kind were found late: run full-9's clock tree
  differed from full-8's, since the scan reorder judged buffers in the
  order of object handles, and inside the ECO round's incremental route a
  change of flavour routes the cell's nets again, so the round's
  estimates read up to 17 ps better than its extraction (run full-10).
  Both are fixed (runs cts-8 and eco-5); the databases' files still differ
  in their bytes from the global route on, with equal cells and figures.
- The setup swap rounds (in the leakage and setup swap stages) guard hold
  at FF in func only: a round is undone if it leaves hold under its margin
  and worse than before it. Shift hold after them is measured by sign-off
  alone (+3.1 ps at FF on full-11).
- The grid stage's removal of stacks beside macro pin edges depends on
  where the straps fall against the macros, so the floorplan keeps the
  outline frozen at RTL freeze.
- The ECO round's route took 548 s for 38 cells in run eco-6. Its
  estimates of the nets that it changes read within 0.1 ps of the
  extraction after the route there (run eco-5: +10.6 ps against +10.6 ps),
  once its changes of flavour had moved to the leakage stage; in run
  full-8 they read up to 18 ps better. Its incremental global route may end
  with a small overflow, which the detailed route mends; a larger
  overflow would show only as detailed-route violations, which stop the
  stage. Its slew buffers are placed halfway between driver and loads,
  and a net whose far loads lie on both sides of its driver would need
  more than one.
- Each Liberty pair must be read as a pair (`read_liberty -max` and
  `-min` in OpenSTA). OpenSTA builds its graph from the library read first
  and takes only values from the other, so both libraries carry every
  constraint and clock-tree arc. The max library read alone gives min
  paths its late output tables. The views were checked at the SDC's
  driving cells and loads only; with other drivers the part of an input's
  wire that the driver sees differently (up to 12.2 ps at `rec_ready`) is
  not in them (run views-2).
- In shift, OpenSTA passes no clock through a clock gate whose SE is held
  at 1, so the views' sessions and the one-slice top's flat sessions hold
  `scan_en` on every pin that it reaches through buffers but the gates' SE
  pins (`flow/shift_timing.tcl`), as the flow's shift hold repair holds
  the scan flops' enables alone (`flow/shift_hold.tcl`). With the shift
  SDC read as it stands, 11 of the 12 `scan_in` ports had no timed path
  (run views-2).
- With an ideal edge at the clock ports, the views' shift sessions read
  -3.82 ps of hold inside the block at FF (run full-11; full-8:
  -2.85 ps), where sign-off, with the SDC's `BUFx4` clock drivers, reads
  +3.1 ps.
- A port load set after a timing update reaches a net with wire in the
  SPEF only once the SPEF is read again (`rec_valid` kept 14.0 fF of its
  24.0 fF, run views-2). The flow's stages read the loads with the mode's
  SDC before any update; the views session reads the SPEF again.
- The approved list's `FILLERxp5` matches the banned `xp` pattern; it is a
  physical-only filler and the cell check exempts fillers.
- The idle-to-full ratio holds with 0.73 points to spare (14.27% on
  full-11's layout) through the leakage stage's recovery: the SLVT levels
  above the gates draw 110.9 uW more in the idle window than LVT ones
  (run full-7), and the batches took 165.8 uW of combinational leakage
  off both windows (run leakage-4), twice what the Liberty sum of the
  swaps gives; that difference was not analysed.

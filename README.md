# Fulvetta-FPE

Fulvetta-FPE is a flow pairing and feature engine for a flow telemetry chip
that monitors 32 ports of 100GbE. One block serves the parser of two ports: it
takes a 192-bit packet descriptor every second cycle at 1.0 GHz, keeps up to
512 IPv4 flows in a two-way cuckoo table with a stash, and exports a 256-bit
merged record of both directions when a flow closes, ages out or is evicted.
It is built as one flat level, `fulvetta_fpe`, on ASAP7 with the approved
(restricted) cell list, about 48,000 cells and seven SRAM macros.

![Routed design, run full-13](runs/full-13.png)

Final layout (run full-13, equal to run full-12's): the six lookup memories in the north row, grouped
by field with the key pair in the middle, the record queue in the south-east
corner, the standard cells below, and the M9 straps across the die.

## Status

Release 1.1 is signed off: run full-13, a clean make of commit c6ecbb0
(`VERSION` 1.1) in a fresh clone beside the project's checkout from an
empty build folder, read `SIGNOFF PASS` with every own check passing.
`make signoff THREADS=8 RECORD=1` read `SIGNOFF PASS fulvetta_fpe: 30
passed; not applicable: frozen, antenna, levels, record`, and the record
that it wrote equals the committed one; `make signoff THREADS=8
RELEASE=1` in a second fresh clone of c6ecbb0, on a copy of that build,
read `SIGNOFF PASS fulvetta_fpe: 31 passed; not applicable: frozen,
antenna, levels`, with lock 2 of 2, rebuilt 13 of 13 and record 22 of 22.
Every database from synthesis to the final folder equals run full-12's
byte for byte but the global route's (the same instances, places,
connections and guides) and the GDS (identical in klayout's layout
comparison), and the views equal the committed ones (the release note,
Fulvetta-FPE 1.1 release note, in `doc/`). Release 1.0.1, signed off by
run full-11 at commit 798b9e4, stays buildable from that commit.

1.1's layout is run full-12's, which the release run repeated: the flow
of the release commit on a copy of run full-11's build folder, from
placement on (synthesis, floorplan, scan swap
and grid unchanged; the placement databases came out equal to full-11's).
On it `signoff run signoff/fulvetta_fpe.toml --record` read `SIGNOFF PASS
fulvetta_fpe: 30 passed; not applicable: frozen, antenna, levels, record`
(slack and clocks in both modes at every corner, drc, lvs, ir, faults with
the new clock edge fault, and `rebuilt` on the 13 committed views among
them), and every own check passed, the new clock edge check among them. Its
record is `runs/signoff.csv`, and its views are the committed ones. 1.1
keeps 1.0.1's RTL; what it changes:

- Closed for any clock edge and for skew between the clock pins (runs
  edge-1 and full-12, design review P-18). On 1.0.1's layout shift hold at
  FF read -3.08 ps with an ideal edge at the clock ports, on six paths
  from `ring_clk` registers to `clk` registers and `scan_out[0]`: they
  share no clock path, so the edge and the arrival at each port reach the
  check in full. Shift now allows the two clock pins 40 ps apart either
  way (50 ps of hold uncertainty between the clocks, timed by sign-off),
  and from the clock tree on the flow repairs with late arrivals from the
  SDC's `BUFx4` and early ones from an ideal edge. Sign-off's constraints
  check wants a driving cell at both ends of a clocked port, so the ideal
  end is timed by a new own check, `check_clock_edge` (`make
  own-check-clock-edge`), flat on the final extraction in both modes at
  SS and FF, with clk's insertion and skew at an ideal edge; it fails on
  1.0.1's layout (-5.00 ps) and on its fault.
- A non-default rule on the clock trunk (run full-12, P-19): the 71 nets
  from each clock port down to the clock gates and the macros' clock
  buffers route at twice the spacing on M4 to M7, at minimum width (the
  technology's width table allows only five times it, and the extraction
  rules hold one width a layer). The trunk's wire capacitance fell from
  431.4 to 320.7 fF and its slowest edge at a load from 103.5 to 81.1 ps
  at SS; clk's insertion from 345.7 to 339.2 ps. The detailed route took
  69 minutes against 26, 5 h 33 min of CPU against 2 h 58 min, and
  19.9 GB at its peak against 15.8 GB.
- Liberty views as max/min pairs (P-20): each mode and corner is a max
  library for late paths and a min library for early ones, with no
  conditional timing group. The one-slice top reads each pair with `-max`
  and `-min`: 3,958 port paths of both modes read 0.99 to 1.67 ps less
  slack than flat at SS and FF, and the 1.0 views still fail it.

Margins of the figures that sit close to their limits, sign-off unless
another check is named:

| Figure | Limit | 1.0.1 (run full-11) | 1.1 (run full-12) |
|---|---|---|---|
| Setup at SS | 0 | +9.9 ps | +8.8 ps |
| Hold at FF, shift | 0 | +3.1 ps, `BUFx4` only, no skew between the pins | +4.2 ps, with 40 ps between the pins; +4.22 ps with any edge (`check_clock_edge`) |
| Hold at FF, func | 0 | +4.2 ps | +4.2 ps |
| clk insertion (own check, SS) | 350 ps | 345.7 ps | 339.2 ps |
| clk skew (own check, SS) | 80 ps | 75.5 ps | 74.3 ps |
| Idle-to-full power ratio (own check) | 15% | 14.27% | 14.01% |

None of the specification's limits was given up for these changes. The
trunk rule lowered insertion and skew, and the extra hold buffers for the
allowance between the clocks (997 at global route against 493) sit on the
paths between the two clocks, which func bounds at 1000 ps. Setup reads
1.1 ps less than 1.0.1's: on full-12's route the extraction read 60 ps
below the global route's estimate (Known weaknesses), and the leakage
stage's setup rounds, which aim at 10 ps on the extraction, brought it back
to +10.2 ps before the ECO round; that 1.1 ps was not recovered further.

What changed from run full-4 to release 1.0.1 (run full-11), stage by stage,
with full-11's figures:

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

Figures come from run full-12 (the flow of commit 5610373 and the views
of commit 872b3f5, signed off with `--record` as the text above says)
unless another run is named. The release run full-13 (commit c6ecbb0)
gave the same final layout, extraction and views byte for byte and the
same 20 sign-off figures; its own checks gave the same figures. Every run
has a row in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | extracted, sign-off: setup +8.8 ps at SS, hold +4.2 ps at FF in both modes, shift with 40 ps between the clock pins; the clock edge check passes from a `BUFx4`'s edge to an ideal one | full-12 |
| Ring clock | 100 MHz, asynchronous | met: sign-off's slack check times every path of both clocks in both modes | full-12 |
| Descriptor rate | 500 M descriptors/s | 500 (bench, one descriptor every two cycles) | full-12 (sign-off's bench) |
| Descriptor input delay | 400 ps | in the SDC, timed by sign-off on the final layout | full-12 |
| Record output delay | 500 ps | in the SDC, timed by sign-off on the final layout | full-12 |
| Ring port delays | 45% of the ring period | in the SDC, timed by sign-off on the final layout | full-12 |
| SLVT share | at most 32% of instances | 1.2% of instances on the final layout | full-12 |
| Banned cells | none in any netlist | none after every stage and in the final netlist | full-12 |
| Idle to full power | at most 15% | 14.01% on the final layout with extracted parasitics at SS (idle 2.154 mW, load 15.371 mW) | full-12 |
| Clock tree | skew 80 ps, insertion 350 ps | 74.3 ps skew, 339.2 ps insertion of clk on the final layout with its SPEF (ring_clk 35.5 and 196.8 ps); at an ideal edge 74.3 and 329.1 ps; clock slew at TT 43.5 ps (limit 60) | full-12 |
| Floorplan | aspect 1.6:1 at 54% utilization | die 282.420 x 176.580 um, aspect 1.599 (frozen outline); 54.7% on the final layout | full-12 |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, no overflow in the global route, 0 detailed-route violations, 0 in the ECO round's route; sign-off's routing and drc checks pass | full-12 |
| IR drop | 3% per rail | 1.75% on VDD (11.0 mV) and 0.93% on VSS, sign-off's ir check (static, supplies over the M9 pin shapes of each net) | full-12 |
| Scan | 12 chains within 10% | 12 chains of 1,095 and 1,096; the shift simulation passes on the final layout | full-12 |
| Pin edges | descriptors west, records east, ring north | as planned, held by the floorplan check on the final layout | full-12 |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (sign-off's coverage check) | full-12 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 18 of 20 (90%) | full-12 |
| Size | about 48,000 cells | 48,353 synthesized logic cells at stash depth 11; 63,695 instances in the final netlist | full-12 |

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
checks. With the trunk rule the stages take longer: the release run
full-13 took 3 h 25 min from an empty build folder to the views (79
minutes of it in the detailed route, with another two-thread job on the
machine), and 85 minutes of sign-off with the release check beside it.

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make all` | approved list, synthesis, floorplan, scan, grid, placement with spare cells, clock tree, routing, leakage, ECO round, setup swaps, final files, GDS, hand-off views, checks and the picture |
| `make rebuild` | everything above from an empty build folder |
| `make signoff` | `make all`, then `signoff run` in full and the project's own checks on the final layout (outside CI; hours); `RECORD=1` writes the record, `RELEASE=1` applies the release bars (not both in one run) |
| `make leakage` | flavour swaps on the extracted routed database for leakage (in eight batches), slew, the macro clock trim and setup, with no new route |
| `make swap` | setup by flavour on the extracted ECO database: data cells of the last paths made SLVT, with no new route |
| `make eco` | the closing ECO round on the leakage stage's database: slew (with buffers for the nets still near the limit on the extraction), setup and hold, and an incremental route where cells changed; `ECO_EDITS` (a Tcl file) replaces the repair |
| `make own-checks` | banned cells, SLVT share, floorplan and chains, clock insertion and skew, the clock edge check (setup and hold from a `BUFx4`'s edge to an ideal one, clk's insertion and skew at an ideal edge), scan shift simulation, idle-to-full power ratio, four-state reset simulation, the one-slice top of the views against flat timing; `make own-check-cells`, `make own-check-top` and the like run one |
| `make views` | LEF abstract, netlists, SPEF and GDS; Liberty pair (max and min library) and top SDC of `func` and `shift` at SS and at FF (one session each, then a session that takes out the top's drive at the pins); the check of the written views |
| `make report-trunk` | the clock trunk's rule, capacitance, delays and slowest edges at SS and FF, and its routed length on each layer, on the final layout |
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
- The clock tree meets its insertion limit by 10.8 ps on full-12's layout
  (339.2 ps against 350, counted from the clock port with the 5% late
  derate; full-11: 345.7 ps, before the trunk rule). The balance's rounds
  interact (each hoist loads the level above), so its result depends on
  the placement; on full-6's layout the same tree code without gate
  drivers read 415.5 ps, where one gate's long output wire was routed
  slow. The macros' clock buffers are hung from estimates at the tree stage
  and trimmed only by flavour in the leakage stage (three levels at most),
  so a macro whose clock is too late for an SLVT path stays late.
- The trunk rule doubled the detailed route's time (69 minutes against 26
  in run full-12, one guide-tile round on 19 violations taking 21.7
  minutes on one thread) and raised its peak memory to 19.9 GB. On
  full-12's route the leakage stage's extraction read 60 ps of setup less
  than the global route's estimate (-36.1 ps before the macro clock trim
  and setup swaps took it to +10.2 ps), against 13 ps in run full-11. Run
  trace-1 traced it: two nets of the worst path, each driven by a `BUFx2`,
  detour by about 50 um in the first global route (about 92 ps of the
  path's 120 ps loss against full-11), and the estimate undercounts their
  load by about a fifth, so repair at global route passed the path. The
  rule took none of their tracks; it changed how the router's congestion
  rounds came out (with the rule cleared on the same database the two nets
  route 51 um shorter each). The flow has no guard against such detours on
  long nets of small buffers before the extraction.
- The global-route stage's own setup figure after its repairs (+24.1 ps
  in run full-12's log) reads +33.7 ps, with another worst path, in a
  fresh session on the same database (run trace-1). The stage reads
  `func` again after the shift hold repair, and whether that reading keeps
  some of `shift`'s state was not settled. The ECO round repairs shift
  hold the same way; sign-off and the clock edge check read each mode in a
  session of its own.
- The ideal clock edge is timed by the project's own check, not by
  sign-off: sign-off's constraints check wants a driving cell at both ends
  of every clocked port (run edge-1), so the committed constraints keep the
  `BUFx4`, and `check_clock_edge` reads them with the range. Sign-off does
  time the 40 ps allowance between the clock pins.
- The flow repeats at a pinned thread count only as far as the runs show:
  run full-11's clock tree equalled run full-10's byte for byte, and its
  stages' figures equalled those of runs full-10 and eco-6 (its final
  netlist and DEF equal run eco-6's byte for byte).
  Two faults of that kind were found late: run full-9's clock tree
  differed from full-8's, since the scan reorder judged buffers in the
  order of object handles, and inside the ECO round's incremental route a
  change of flavour routes the cell's nets again, so the round's
  estimates read up to 17 ps better than its extraction (run full-10).
  Both are fixed (runs cts-8 and eco-5). The release run full-13, from an
  empty build folder, repeated run full-12 (made on a copy of full-11's
  build folder) byte for byte in every database but the global route's,
  whose file differs with the same instances, places, connections and
  guides, and the GDS, which klayout's layout comparison finds identical;
  the global route's file was not traced further.
- The setup swap rounds (in the leakage and setup swap stages) guard hold
  at FF in func only: a round is undone if it leaves hold under its margin
  and worse than before it. Shift hold after them is measured by sign-off
  and the clock edge check alone (+4.2 ps at FF on full-12).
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
- A port load set after a timing update reaches a net with wire in the
  SPEF only once the SPEF is read again (`rec_valid` kept 14.0 fF of its
  24.0 fF, run views-2). The flow's stages read the loads with the mode's
  SDC before any update; the views session reads the SPEF again.
- The approved list's `FILLERxp5` matches the banned `xp` pattern; it is a
  physical-only filler and the cell check exempts fillers.
- The idle-to-full ratio holds with 0.99 points to spare (14.01% on
  full-12's layout; full-11: 14.27%) through the leakage stage's recovery: the SLVT levels
  above the gates draw 110.9 uW more in the idle window than LVT ones
  (run full-7), and the batches took 165.8 uW of combinational leakage
  off both windows (run leakage-4), twice what the Liberty sum of the
  swaps gives; that difference was not analysed.

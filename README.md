# Fulvetta-FPE

Fulvetta-FPE is a flow pairing and feature engine for a flow telemetry chip
that monitors 32 ports of 100GbE. One block serves the parser of two ports: it
takes a 192-bit packet descriptor every second cycle at 1.0 GHz, keeps up to
512 IPv4 flows in a two-way cuckoo table with a stash, and exports a 256-bit
merged record of both directions when a flow closes, ages out or is evicted.
It is built as one flat level, `fulvetta_fpe`, on ASAP7 with the approved
(restricted) cell list, about 48,000 cells and seven SRAM macros.

![Routed design, run full-17](runs/full-17.png)

Final layout (run full-17): the six lookup memories in the north row, grouped
by field with the key pair in the middle, the record queue in the south-east
corner, the standard cells below, and the M9 straps across the die.

## Status

The RTL of commit e3e5609 mends five faults of release 1.1's RTL that
legal input at the ports could show (design review R3-1 to R3-5; the
interface note gives the rules):

- A stash return keeps the flow in the stash. The insert engine returns a
  copy, the flow keeps its slot (and its place in STASH_LEVEL and in the
  stash-full decision) until it is written to a free location, and a new
  flow that needs the engine displaces as with an idle engine.
- One flow cannot hold the ageing of the table. A location or stash slot
  with a descriptor in flight is skipped, an invalidation waits for the
  first free B slot of its way, and a way written in 16 B slots in a row
  is skipped. A step is retried only when join has no space or the insert
  engine cannot take a stash flow.
- A core reset during a counter snapshot cannot put one counter's value
  in another's copy: the counter index is held with the word.
- A visit skips a location for a descriptor in its cycle 5 only where
  that descriptor's lookup placed it (R3-4), and a new flow bound for the
  stash marks no stash slot in its cycle 5, since its slot is chosen in
  cycle 6 from the free ones (R3-5).

No layout of this RTL is signed off yet. Run full-17 (`make gds views
THREADS=8` from the synthesis on, RTL of commit e3e5609) is the latest
layout: its clock tree, routes and views are complete, and the flow's own
extraction after the setup swap stage reads -4.8 ps of setup at SS
(five registers of `u_flow_table`'s cycle 5 that capture the key
memories' compare, the worst `image5[589]`) and +2.8 ps of hold at FF.
Its ECO round is that of commit 441bb17, which added two steps during
the run: a buffer halfway on each wire of a missing path that takes more
than 40 ps on the extraction, and useful skew for the missing registers
(a buffer of their own on their leaf net, within the margins of the paths
they launch and of the hold into them). On its estimate the round stood
at +0.3 ps before its setup repair and -3.0 ps after it. `signoff run
--record` on run full-17's layout fails the slack check on those five
setup endpoints (-4.84 ps) and the clocks check on one `ring_clk` pin,
`u_ring_node.ring_out_data[3]`, with 135.6 ps of clock slew at TT (limit
60); hold passes at +2.8 ps at FF in both modes, the shift hold of
`scan_out[0]` among it, and the other checks that had ended by this
commit passed (the run's record, `runs/full-17.rst`, lists them). The
committed views (`views/`) stay run full-15's.

Run full-16 (RTL of commit f8620a3) stopped in its ECO round, whose
route after a DRT-1231 kept 202 violations in the same session (design
review P-24); the round now repeats such a route in a new session. Run
full-15, on the RTL of commit fdcee06, missed sign-off by 0.69 ps of
shift hold at `scan_out[0]` at FF and by 1.4 ps of clock slew at TT at
one pin. The flow now reads the shift budgets from the same reference
registers as sign-off (design review P-23), cuts a clock leaf again while
a part spans more than 80 um (P-21), and names the tree's repeater nets
apart at the tree stage (P-22); whether these close the two misses is
for run full-17's sign-off to show.

Release 1.1 (run full-13, commit c6ecbb0) stays the signed-off release,
with the five faults in its RTL, and `VERSION` stays 1.1.

Margins of the figures that sit close to their limits, sign-off unless
another check is named:

| Figure | Limit | 1.1 (run full-12) | run full-14 | run full-15 |
|---|---|---|---|---|
| Setup at SS | 0 | +8.8 ps | +10.2 ps | +3.5 ps |
| Hold at FF, shift | 0 | +4.2 ps | +1.7 ps | -0.7 ps at `scan_out[0]`, a miss |
| Hold at FF, func | 0 | +4.2 ps | +5.3 ps | +2.2 ps |
| Hold at FF, any clock edge (`check_clock_edge`) | 0 | +4.22 ps | +3.63 ps (the check fails on clk's skew) | +2.23 ps |
| clk insertion (own check, SS) | 350 ps | 339.2 ps | 385.4 ps, over the limit | 339.7 ps |
| clk skew (own check, SS) | 80 ps | 74.3 ps | 112.0 ps, over the limit | 66.6 ps |
| Clock slew at TT (sign-off) | 60 ps | met | 68.0 ps, over the limit | 61.4 ps at one pin, over the limit |
| Idle-to-full power ratio (own check) | 15% | 14.01% | 13.19% | 13.79% |

Figures in the table below come from run full-14 (the RTL of commit
fdcee06, the flow of commit aaf49ed, with its sign-off and own checks)
where its run column says so, and from run full-15 (the flow of commits
be698ae and 866651d) where it says full-15. They are the last complete
sign-off readings; both runs' RTL lacks the mends of rows R3-4 and R3-5.
Every run has a row in `runs/runs.rst`, and the release note
(Fulvetta-FPE 1.2 release note, in `doc/`) gives what each release
changed. The flow's ECO round is a scripted stage with no edits of its
own for one layout, so no ECO or metal-change script of an earlier layout
lies outside the flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | extracted, sign-off: setup +3.5 ps at SS, hold +2.2 ps at FF in func; in shift hold misses by 0.7 ps at FF at `scan_out[0]` (sign-off FAIL), with 40 ps between the clock pins; the clock edge check passes from a `BUFx4`'s edge to an ideal one | full-15 |
| Ring clock | 100 MHz, asynchronous | sign-off's slack check times every path of both clocks in both modes; the one miss is the shift hold of `scan_out[0]` from a ring_clk register | full-15 |
| Descriptor rate | 500 M descriptors/s | 500 (bench, one descriptor every two cycles) | full-15 (sign-off's bench) |
| Descriptor input delay | 400 ps | in the SDC, timed by sign-off on the final layout | full-15 |
| Record output delay | 500 ps | in the SDC, timed by sign-off on the final layout | full-15 |
| Ring port delays | 45% of the ring period | in the SDC, timed by sign-off on the final layout | full-15 |
| SLVT share | at most 32% of instances | 1.3% of 64,730 instances on the final layout | full-15 |
| Banned cells | none in any netlist | none after every stage and in the final netlist | full-15 |
| Idle to full power | at most 15% | 13.79% on the final layout with extracted parasitics at SS (idle 2.157 mW, load 15.638 mW) | full-15 |
| Clock tree | skew 80 ps, insertion 350 ps | 66.6 ps skew, 339.7 ps insertion of clk on the final layout with its SPEF (own check; ring_clk 31.2 and 170.1 ps); at an ideal edge 66.6 and 329.7 ps at SS, 51.9 ps skew at FF; clock slew at TT 61.4 ps at 1 of 13,244 pins (limit 60, sign-off FAIL) | full-15 |
| Floorplan | aspect 1.6:1 at 54% utilization | die 282.420 x 176.580 um, aspect 1.599 (frozen outline); 55.0% on the final layout | full-15 |
| Routing layers | M1 to M7 signals, M8 and M9 power | signals on M2 to M7, no overflow in the global route, 0 detailed-route violations, 0 in the ECO round's route; sign-off's routing and drc checks pass | full-15 |
| IR drop | 3% per rail | 1.63% on VDD (10.3 mV) and 0.97% on VSS (6.1 mV), sign-off's ir check (static, supplies over the M9 pin shapes of each net) | full-15 |
| Scan | 12 chains within 10% | 12 chains of 1,097 and 1,098; the shift simulation passes on the final layout | full-15 |
| Pin edges | descriptors west, records east, ring north | as planned, held by the floorplan check on the final layout | full-15 |
| Coverage | 90% of lines and branches | 100% of lines (819), 99.7% of branches (370 of 371) (sign-off's coverage check) | full-14; full-15's sign-off passes it on the same RTL and bench |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 (96.7%, one more proved equivalent), 19 of 20 (95%) | full-14; full-15's sign-off passes it with the same survivors, 18 and 97 |
| Size | about 48,000 cells, at most 1.5 times the planned 48,000 synthesized | 53,356 synthesized cells by sign-off's count (48,743 without buffers and ties) at stash depth 11 (run full-14's synthesis, which run full-15 kept; its size check passes); 64,730 cell instances in run full-15's final layout | full-14, full-15 |

Open: a layout of the RTL of commit e3e5609 that passes sign-off. Run
full-17 misses setup at SS by 4.84 ps at five endpoints and clock slew at
TT at one `ring_clk` pin (135.6 ps). Then a release run of the commit
that closes them. The
pending list (`signoff/pending`) is empty: the locked limits give the
specification's planned size of 48,000 cells, so sign-off's size check
bounds the synthesized netlist at 72,000.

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
`SIGNOFF PASS` and every own check passes. On 15 cores the stages of
run full-14 took 2 h 53 min from an empty build folder to the views (42
minutes of it in the detailed route, with the trunk rule); run full-15's
stages from the clock tree on took about 3 h (53 minutes in the detailed
route).

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make all` | approved list, synthesis, floorplan, scan, grid, placement with spare cells, clock tree, routing, leakage, ECO round, setup swaps, final files, GDS, hand-off views, checks and the picture |
| `make rebuild` | everything above from an empty build folder |
| `make signoff` | `make all`, then `signoff run` in full and the project's own checks on the final layout (outside CI; hours); `RECORD=1` writes the record, `RELEASE=1` applies the release bars (not both in one run) |
| `make leakage` | flavour swaps on the extracted routed database for leakage (in eight batches), slew, the register and macro clock trims and setup, with no new route |
| `make swap` | on the extracted ECO database, with no new route: nets named apart from instances, a clock trim by flavour within guards for setup, hold in both modes and the earliest register, then setup by flavour (data cells of the last paths made SLVT) |
| `make eco` | the closing ECO round on the leakage stage's database: slew (with buffers for the nets still near the limit on the extraction), setup and hold, and an incremental route where cells changed; `ECO_EDITS` (a Tcl file) replaces the repair |
| `make own-checks` | banned cells, SLVT share, floorplan and chains, clock insertion and skew, the clock edge check (setup and hold from a `BUFx4`'s edge to an ideal one, clk's insertion and skew at an ideal edge), scan shift simulation, idle-to-full power ratio, four-state reset simulation, the one-slice top of the views against flat timing; `make own-check-cells`, `make own-check-top` and the like run one |
| `make views` | LEF abstract, netlists, SPEF and GDS; Liberty pair (max and min library) and top SDC of `func` and `shift` at SS and at FF (one session each, then a session that takes out the top's drive at the pins); the check of the written views |
| `make report-trunk` | the clock trunk's rule, capacitance, delays and slowest edges at SS and FF, and its routed length on each layer, on the final layout |
| `make views-copy` | copies the built abstract, Liberty pairs and top SDC over the committed ones in `views/`, after a pass that changes the layout |
| `make bench` | every bench run, the model agreement and the reset check |
| `make formal` | proofs that mutant 97 of sign-off's draw and mutant 108 of the draw before the stash return changed change no port, and that `scan_en` disables the memories and opens every clock gate (outside CI, about 20 minutes) |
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
- Surviving mutants of sign-off's draw (runs full-14 and full-15):
  - 97 (`sweep_index[1]` inverted, the change of mutant 95 of the earlier
    draw) is proved to change no output of the flow table (`make formal`,
    in three machine-checked parts whose joining over time is argued in
    the script). Sign-off still counts it as a survivor. The proof of
    mutant 108 of the earlier draw (bit 3 of the engine's `moves` forced
    to 0 outside a close) stays in `make formal` and passes.
  - 18 (`~test_mode` stuck at 1 in the record queue's enable) shows only
    with `scan_en` high, where the interface says the state is undefined;
    `tests/formal/scan_memories.sh` proves that `scan_en` high disables
    every memory and opens every gate, and fails on the mutant, but
    sign-off's draw does not run it.
  - The scan-only logic is exercised only by the scan shift simulation.
- The sweeper's drop of a pending invalidation that a new flow's write
  overtakes is reached by one arrival of the bench's sweep of arrivals
  around a hand-off, so its window rests on that one alignment.
- The Murphi models of the flow table keep the rules before design review
  R3-1 and R3-2 (a stash return that frees its slot, a visit retried while
  a descriptor is in flight, an invalidation in the next B slot), as the
  plan says (What the models leave out); the bench alone covers the
  changed rules.
- A flow in every accept slot that starts in the two cycles after the
  sweeper hands a flow of its way to join keeps that invalidation pending,
  and with it the visits of that way, while it lasts; the location reads
  as empty meanwhile, and the other way and the stash slot are still
  visited. No bench case reaches that start.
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
- The clock tree meets its limits on run full-15's layout only after the
  flavour trims on the extraction (351.9 ps of insertion before the setup
  swap stage's trim, 339.7 after); run full-17's leakage stage trimmed
  clk's latest register from 365.0 to 340.0 ps with 50 tree cells. The
  tree stage balances on placement estimates, which read long clock
  wires early. The balance's rounds interact (each hoist loads the level
  above), so its result depends on the placement. The macros' clock
  buffers are hung from estimates at the tree stage and trimmed only by
  flavour in the leakage stage (three levels at most), so a macro whose
  clock is too late for an SLVT path stays late.
- The clock trims judge clock slew at SS against 60 ps, and sign-off's
  limit holds at TT, where one pin of run full-15 read 61.4 ps.
- The flow's shift sessions hold `scan_en` behind the port and leave the
  clock gates' SE pins free, so that port budgets count from the same
  reference registers as sign-off's (design review P-23). On run full-15's layout that read sign-off's
  -0.69 ps; no sign-off of a layout built so has ended yet.
- The ECO round's estimates of the nets that it changes read kinder than
  the extraction after its route: run full-17's second round met setup
  on its estimate (+7.3 ps) and read -21.1 ps after, and its third stood
  at +0.3 ps before its own setup repair, which took the estimate to
  -3.0 ps (65 resizes, 3 buffers, 13 pin swaps); the extraction read
  -4.9 ps. The repair's moves are not checked on an extraction before
  the route.
- The test of design review R3-5 (`sweep_stash_slot`) finds the stash
  slot's visit by one calibration in a quiet step and assumes every later
  step has the same timing; it reaches the phase with the new flow in its
  cycle 5 at the visit once, never reaches the phase 9 cycles before Z's
  end (the chain's way-0 write delays that visit by 2 cycles, so the
  phase 11 cycles before runs twice), and closes Z by FIN rather than
  waiting for the later visit that the fault gave.
- The return hold of the insert engine compares a cycle-5 location with
  a stash slot without leaving out a new stash flow; by the RTL a new
  flow goes to the stash during a return only while a displacement is in
  cycle 6, whose load ends the return, so they never meet, but no test
  reaches that case.
- The trunk rule made the detailed route slower (69 minutes against 26
  in run full-12, one guide-tile round on 19 violations taking 21.7
  minutes on one thread, and 42 minutes in run full-14) and raised its
  peak memory to 19.9 GB (18.5 GB in full-14). On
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
  and the clock edge check alone (+1.7 ps at FF on full-14).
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
- The idle-to-full ratio holds with 1.81 points to spare (13.19% on
  full-14's layout; full-12: 14.01%) through the leakage stage's recovery: the SLVT levels
  above the gates draw 110.9 uW more in the idle window than LVT ones
  (run full-7), and the batches took 165.8 uW of combinational leakage
  off both windows (run leakage-4), twice what the Liberty sum of the
  swaps gives; that difference was not analysed.

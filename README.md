# Fulvetta-FPE

Fulvetta-FPE is a flow pairing and feature engine for a flow telemetry chip
that monitors 32 ports of 100GbE. One block serves the parser of two ports: it
takes a 192-bit packet descriptor every second cycle at 1.0 GHz, keeps up to
512 IPv4 flows in a two-way cuckoo table with a stash, and exports a 256-bit
merged record of both directions when a flow closes, ages out or is evicted.
It is built as one flat level, `fulvetta_fpe`, on ASAP7 with the approved
(restricted) cell list, about 48,000 cells and seven SRAM macros.

![Placed design, run place-3](runs/place-3.png)

Placed design (run place-3): the six lookup memories in the north row, grouped
by field with the key pair in the middle, the record queue in the south-east
corner, and the standard cells (red) in the band below.

## Status

Not signed off. The design is placed; a first clock tree misses its limits and nothing is routed, so
no `signoff` run beyond lock, design, bench and the early checks has been
made. Figures come from the runs named beside them (`runs/runs.rst`), at
commit e42c1a1 of the RTL and commit f884c7c of the flow (run place-3).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | placed WNS +5.9 ps, TNS 0, ideal clock; hold -6.8 ps before hold repair | place-3 |
| Ring clock | 100 MHz, asynchronous | met at placement (+9,600 ps and more) | place-3 |
| Descriptor rate | 500 M descriptors/s | 500 (bench, one descriptor every two cycles) | bench workload run |
| Descriptor input delay | 400 ps | in the SDC, met at placement | place-3 |
| Record output delay | 500 ps | in the SDC, met at placement | place-3 |
| Ring port delays | 45% of the ring period | in the SDC, met at placement | place-3 |
| SLVT share | at most 32% of instances | 8.0% | place-3 |
| Banned cells | none in any netlist | none after every stage | place-3 |
| Idle to full power | at most 15% | 26.9%, a miss (ideal clock) | power-1 |
| Clock tree | skew 80 ps, insertion 350 ps | 157 ps skew, 453 ps insertion, a miss; the stage does not finish | cts-1 |
| Floorplan | aspect 1.6:1 at 54% utilization | aspect 1.600, 52% after placement | place-3 |
| Routing layers | M1 to M7 signals, M8 and M9 power | set in the flow, not yet routed | |
| IR drop | 3% per rail | not yet | |
| Scan | 12 chains within 10% | 12 chains of 1,095 and 1,096, shift simulation passes | place-3 |
| Pin edges | descriptors west, records east, ring north | as planned, held by the floorplan check | place-3 |
| Size | about 48,000 cells | 47,797 synthesized logic cells at stash depth 11 (58,883 placed instances) | sizing-1, place-3 |

Open items are listed in `signoff/pending`. The locked planned size of
96,000 cells is twice the 48,000 of the scope, so the size check's bound is
looser than the requirements; our own count is given above.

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
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command;
only its SIGNOFF PASS counts as signed off. The Murphi models need Debian's
`rumur` package and run outside CI with `make model`.

## Test command

    signoff run signoff/fulvetta_fpe.toml --only lock,design,bench,mutants

`.ci/run` runs this, the model agreement check, the four-state reset
simulation, the flow through global placement with its own checks (banned
cells, SLVT share, constraints that match nothing, unconstrained endpoints,
floorplan and scan), and `signoff run --early` on the placed database.

## Other targets

| Target | What it does |
|---|---|
| `make all` | approved list, synthesis, floorplan, scan, grid, placement, repair, checks and the picture |
| `make rebuild` | everything above from a clean build folder |
| `make bench` | every bench run, the model agreement and the reset check |
| `make gatesim` | scan shift simulation and idle-to-full power ratio on the stitched netlist |
| `make check-cases`, `make gatesim-cases` | each check of our own failing on its bad input |
| `make model` | the two Murphi models, outside CI |

## Known weaknesses

- The CRC seeds cannot change which keys collide. The hash is affine in the
  key, so a seed only XORs every index with a constant.
- A flow that the insert engine evicts is handed to join up to about eight
  cycles after the engine stops matching it, so a newer flow of the same key
  that closes in that window can leave first.
- The DR-2 bench cases park the carried flow before its third move, so a full
  three-move displacement with packets behind it is never exercised. For the
  stash-return counterexample cases nothing seen at the ports shows that a
  swept delay hit the hazard window.
- Surviving mutants: 11, 14, 18, 91, 95 and 100 of the sign-off draw.
- One FF Liberty copy of the approved list
  (`asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib`) carries the kit's 250407
  release, whose XOR2 and XNOR2 arcs differ from the SS file.
- The memory models scramble read data in idle cycles, which raises
  gate-level power by about 28%; the gate-level power build fails with a
  Verilator internal error on the current bench.
- M8 straps stand only over the macros, since M8 over the rails stops the
  grid generator (PDN-0179). Congestion is not measured: a global route at
  this size did not finish in 13 minutes.

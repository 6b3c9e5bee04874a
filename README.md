# Fulvetta-FPE

Fulvetta-FPE is a flow pairing and feature engine for a flow telemetry chip
that monitors 32 ports of 100GbE. One block serves the parser of two ports: it
takes a 192-bit packet descriptor every second cycle at 1.0 GHz, keeps up to
512 IPv4 flows in a two-way cuckoo table with a stash, and exports a 256-bit
merged record of both directions when a flow closes, ages out or is evicted.
It is built as one flat level, `fulvetta_fpe`, on ASAP7 with the approved
(restricted) cell list, about 48,000 cells and seven SRAM macros.

Layout picture: not yet (no placed run has landed).

## Status

Not signed off. The figures below come from the runs named beside them, listed
in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty | not yet | |
| Ring clock | 100 MHz, asynchronous | not yet | |
| Descriptor rate | 500 M descriptors/s | not yet | |
| Descriptor input delay | 400 ps | in the SDC | |
| Record output delay | 500 ps | in the SDC | |
| Ring port delays | 45% of the ring period | in the SDC | |
| SLVT share | at most 32% of instances | not yet | |
| Banned cells | none in any netlist | not yet | |
| Idle to full power | at most 15% | not yet | |
| Clock tree | skew 80 ps, insertion 350 ps | not yet | |
| Floorplan | aspect 1.6:1 at 54% utilization | not yet | |
| Routing layers | M1 to M7 signals, M8 and M9 power | not yet | |
| IR drop | 3% per rail | not yet | |
| Scan | 12 chains within 10% | not yet | |
| Pin edges | descriptors west, records east, ring north | not yet | |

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

    signoff run signoff/fulvetta_fpe.toml --only lock,design,bench

`.ci/run` runs this, the flow through global placement with its own checks,
`signoff run --early` on the placed database and the floorplan check.

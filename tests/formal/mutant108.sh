#!/bin/sh
# Unbounded proof that sign-off mutant 108 (bit 3 of the insert engine's next
# moves value stuck at 0 outside a close of the carried flow) changes no
# output of fpe_insert_engine in any cycle, for every input sequence, from a
# start with every register and latch at zero. The engine's outputs are its
# only path to the ports, so no port can show the mutant.
#
# Both engines are compared in one miter (miter -equiv). Clock gates and
# latches are kept as written and modelled with clk2fflogic (sby multiclock),
# and abc pdr proves the assertion for all time.
#
# Usage: tests/formal/mutant108.sh [control]
# With "control" the miter is built against bit 2 instead, which does change
# the outputs, and the script passes only if a counterexample is found.
set -eu
cd "$(dirname "$0")/../.."

mode=${1:-proof}
out=${OUT:-build/formal/mutant108}
if [ "$mode" = control ]; then
  mutant=engine_moves2
  out=$out.control
else
  mutant=engine_108
fi
rm -rf "$out"
mkdir -p "$out"

python3 tests/formal/make_mutant.py $mutant rtl "$out/fpe_insert_engine_mutant.sv"

cat > "$out/miter.sby" <<EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top fpe_insert_engine --top fpe_insert_engine_mutant fpe_pkg.sv fpe_clock_gate.sv fpe_insert_engine.sv fpe_insert_engine_mutant.sv
proc
miter -equiv -flatten -make_assert fpe_insert_engine fpe_insert_engine_mutant miter
hierarchy -top miter
flatten
setundef -undriven -zero
setundef -zero -init

[files]
$PWD/rtl/fpe_pkg.sv
$PWD/rtl/fpe_clock_gate.sv
$PWD/rtl/fpe_insert_engine.sv
$PWD/$out/fpe_insert_engine_mutant.sv
EOF

status=0
sby -f -d "$out/run" "$out/miter.sby" > "$out/sby.log" 2>&1 || status=$?
grep "summary\|DONE" "$out/sby.log" | tail -4

if [ "$mode" = control ]; then
  if grep -q "DONE (FAIL" "$out/sby.log"; then
    echo "CONTROL PASS: the miter fails on an observable mutant"
    exit 0
  fi
  echo "CONTROL FAIL: no counterexample for an observable mutant"
  exit 1
fi
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/sby.log"; then
  echo "PROOF PASS: mutant 108 changes no output of fpe_insert_engine"
  exit 0
fi
echo "PROOF FAIL: see $out/sby.log"
exit 1

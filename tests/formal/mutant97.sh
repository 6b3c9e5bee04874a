#!/bin/sh
# Proof that sign-off mutant 97 (bit 1 of the sweeper's sweep_index register
# inverted at its output, so every reader and the register's own hold path
# see the inverted bit) changes no output of fpe_flow_table, and so no port.
#
# The sweeper's own outputs do differ, so the proof is made of three parts
# that together cover every reader of sweep_index (the tracker's query, the
# insert engine's conflict check, the table arbiter's address and the flow
# table's swept entry):
#
# 1. Sweeper miter, unbounded (abc pdr, from a start of zeros): every output
#    of fpe_sweeper but sweep_index is equal in every cycle, sweep_index is
#    equal in every A slot outside the table clear, and own_valid and
#    way_window are low during the clear. It assumes only that the tracker's
#    two answers agree where the indexes do, since way_in_flight is a
#    function of the tracker's state and of the queried way and index.
# 2. Table arbiter, for every register value: its outputs and next state do
#    not depend on sweep_index in a B slot or during the clear.
# 3. Insert engine, for every register and latch value: its outputs, next
#    state and gate enables do not depend on the sweeper's index in a B slot
#    or while own_valid is low.
#
# Every slot-phase copy is reset and toggled alike, so all units agree on the
# phase. The flow table uses swept_entry only under way_window, which part 1
# shows to fall in an A slot outside the clear. By induction over the cycles
# the two flow tables then hold equal state and drive equal outputs.
#
# Usage: tests/formal/mutant97.sh [control]
# With "control" each part is run where it must fail (a sweeper whose visits
# go to the wrong index, and the two readers in an A slot), and the script
# passes only if every part fails.
set -eu
cd "$(dirname "$0")/../.."

mode=${1:-proof}
out=${OUT:-build/formal/mutant97}
depth=$(sed -n 's/^ *parameter int STASH_DEPTH = \([0-9]*\).*/\1/p' rtl/fulvetta_fpe.sv)
if [ "$mode" = control ]; then
  mutant=sweeper_visit
  out=$out.control
else
  mutant=sweeper_97
fi
rm -rf "$out"
mkdir -p "$out"

# PART 1 SWEEPER MITER
python3 tests/formal/make_mutant.py $mutant rtl "$out/fpe_sweeper_mutant.sv"

cat > "$out/sweeper.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top sweeper_miter -G DEPTH=$depth fpe_pkg.sv fpe_sweeper.sv fpe_sweeper_mutant.sv sweeper_miter.sv
prep -top sweeper_miter
setundef -undriven -zero
setundef -zero -init

[files]
$PWD/rtl/fpe_pkg.sv
$PWD/rtl/fpe_sweeper.sv
$PWD/$out/fpe_sweeper_mutant.sv
$PWD/tests/formal/sweeper_miter.sv
EOF

sby -f -d "$out/sweeper" "$out/sweeper.sby" > "$out/sweeper.log" 2>&1 || true
sweeper=FAIL
if grep -q "DONE (PASS" "$out/sweeper.log"; then
  sweeper=PASS
fi
echo "part 1 sweeper miter: $sweeper"

# PARTS 2 AND 3 INDEX READERS
# Registers become inputs (their value) and outputs (their next value), and
# each gate latch becomes an input beside its enable as an output, so two
# copies that share every input but the index compare one cycle of logic.
reader() {
  name=$1
  module=$2
  files=$3
  port=$4
  condition=$5
  cat > "$out/$name.ys" <<EOF
read_slang --top $module $files
proc
flatten
chformal -remove
expose w:u_*_gate.enable
expose -input w:u_*_gate.enable_latched
opt_clean
expose -evert-dff -dff
opt_clean
rename $module original
copy original other
cd other
rename $port ${port}_other
add -input $port 8
cd ..
cd original
add -input ${port}_other 8
cd ..
miter -equiv -flatten -make_outputs original other miter
hierarchy -top miter
sat -verify -prove trigger 0 $condition -show in_$port -show in_${port}_other miter
EOF
  if yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1; then
    echo PASS
  else
    echo FAIL
  fi
}

if [ "$mode" = control ]; then
  slot=1
else
  slot=0
fi
arbiter_files="rtl/fpe_pkg.sv rtl/fpe_table_arbiter.sv"
engine_files="rtl/fpe_pkg.sv rtl/fpe_clock_gate.sv rtl/fpe_insert_engine.sv"
arbiter_b=$(reader arbiter_b_slot fpe_table_arbiter "$arbiter_files" sweep_index "-set in_a_slot.q $slot")
arbiter_clear=$(reader arbiter_clear fpe_table_arbiter "$arbiter_files" sweep_index "-set in_clearing $((1 - slot))")
engine_b=$(reader engine_b_slot fpe_insert_engine "$engine_files" sweeper_own_index "-set in_a_slot.q $slot")
engine_free=$(reader engine_no_owner fpe_insert_engine "$engine_files" sweeper_own_index "-set in_sweeper_own_valid $slot")
echo "part 2 arbiter, B slot: $arbiter_b"
echo "part 2 arbiter, table clear: $arbiter_clear"
echo "part 3 engine, B slot: $engine_b"
echo "part 3 engine, own_valid low: $engine_free"

if [ "$mode" = control ]; then
  if [ $sweeper = FAIL ] && [ "$arbiter_b$arbiter_clear" = FAILFAIL ] && [ "$engine_b$engine_free" = FAILFAIL ]; then
    echo "CONTROL PASS: every part fails where the index matters"
    exit 0
  fi
  echo "CONTROL FAIL: a part passed where the index matters"
  exit 1
fi
if [ $sweeper = PASS ] && [ "$arbiter_b$arbiter_clear$engine_b$engine_free" = PASSPASSPASSPASS ]; then
  echo "PROOF PASS: mutant 97 changes no output of fpe_flow_table"
  exit 0
fi
echo "PROOF FAIL: see $out"
exit 1

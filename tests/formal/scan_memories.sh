#!/bin/sh
# Proof, for every register value and every input, that with scan_en high
# the chip enable of each of the seven macros is low and the test enable of
# every clock gate is high, on the flattened fulvetta_fpe, as the Fulvetta-FPE
# interface states for scan_en high (section Scan). Sign-off mutant 18
# (~test_mode stuck at 1 in the record queue's enable) breaks it for the
# queue macro, so the script fails on that mutant.
#
# Usage: tests/formal/scan_memories.sh [control | RTL_DIR]
# RTL_DIR (default rtl) holds the design files that design.json names. With
# "control" the check runs on a copy of rtl with mutant 18 applied, and the
# script passes only if the proof fails there.
set -eu
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=${OUT:-build/formal/scan_memories}
mkdir -p "$out"
mode=proof
if [ "$rtl" = control ]; then
  mode=control
  out=$out.control
  rm -rf "$out"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  python3 tests/formal/make_mutant.py queue_18 rtl "$out/rtl/fpe_sram_queue.sv"
  rtl=$out/rtl
fi

files=$(python3 - "$rtl" <<'EOF'
import json, sys
design = json.load(open("design.json"))
print(" ".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in design["files"]))
EOF
)

# MACRO PINS AND GATE ENABLES
# The macros are read as boxes and cut out, so their input pins become
# outputs of the top. A one-step proof leaves every register and gate latch
# free, so the proof holds for every state.
cat > "$out/list.ys" <<EOF
read_verilog -sv -lib tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv
read_slang --top fulvetta_fpe --ignore-assertions $files
hierarchy -top fulvetta_fpe
proc
flatten
expose -evert t:fakeram*
tee -o $out/enables.txt select -list o:*.u_macro.ce_in
tee -o $out/gates.txt select -list w:*_gate.test_enable
EOF
yosys -q -l "$out/list.log" "$out/list.ys" > /dev/null

proofs=""
count=0
for name in $(sed -n 's|^fulvetta_fpe/||p' "$out/enables.txt" "$out/gates.txt" | sed 's/ .*//'); do
  case $name in
    *test_enable) proofs="$proofs -prove $name 1" ;;
    *) proofs="$proofs -prove $name 0 -show $name" ;;
  esac
  count=$((count + 1))
done
macros=$(grep -c ce_in "$out/enables.txt" || true)
echo "checking $count signals ($macros macro enables)"
if [ "$macros" -ne 7 ]; then
  echo "SCAN CHECK FAIL: found $macros macros, expected 7"
  exit 1
fi

cat > "$out/prove.ys" <<EOF
read_verilog -sv -lib tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv
read_slang --top fulvetta_fpe --ignore-assertions $files
hierarchy -top fulvetta_fpe
proc
flatten
expose -evert t:fakeram*
async2sync
sat -verify -seq 1 -set scan_en 1 $proofs
EOF

if yosys -q -l "$out/prove.log" "$out/prove.ys" > /dev/null 2>&1; then
  if [ $mode = control ]; then
    echo "CONTROL FAIL: the proof passed with the queue enable ignoring scan_en"
    exit 1
  fi
  echo "SCAN CHECK PASS: with scan_en high every macro is disabled and every clock gate is open"
  exit 0
fi
grep "\\\\.*ce_in " "$out/prove.log" | tail -7 | awk '{print $2, $3}'
if [ $mode = control ]; then
  echo "CONTROL PASS: the proof fails on mutant 18"
  exit 0
fi
echo "SCAN CHECK FAIL: see $out/prove.log"
exit 1

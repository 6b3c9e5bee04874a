#!/bin/bash
# Usage: power_ratio.sh [--limit PERCENT] [--keep] [--out FOLDER] [--hold-read] [--workload PLUSARGS] DATABASE [SPEF]
set -euo pipefail
cd "$(dirname "$0")/../.."

# The specification holds standard-cell idle power to 15% of full load.
limit=15
keep=0
out=build/gatesim/power
hold_read=0
workload=
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit=$2; shift 2 ;;
    --keep) keep=1; shift ;;
    --out) out=$2; shift 2 ;;
    --hold-read) hold_read=1; shift ;;
    --workload) workload=$2; shift 2 ;;
    *) break ;;
  esac
done
database=${1:?usage: power_ratio.sh [--limit PERCENT] [--keep] [--out FOLDER] [--hold-read] [--workload PLUSARGS] DATABASE [SPEF]}
spef=${2:-}
cells=$out/cells.v
mkdir -p "$out"
start=$(date +%s)

fail() {
  echo "POWER RATIO FAIL: $*"
  exit 1
}

for input in "$database" ${spef:+"$spef"} build/lib/approved.hash constraints/func.sdc design.json; do
  [ -f "$input" ] || fail "missing $input"
done
cp "$database" "$out/database.odb"
database=$out/database.odb

# BENCH SOURCES
# The bench's files, include folders and workload run come from design.json,
# and each macro gets its behavioural model, since the bench needs its function.
# With --workload the run is the one given, which must print the same four
# window figures.
eval "$(WORKLOAD_OPTION=$workload python3 - <<'PY'
import json, os, shlex
design = json.load(open("design.json"))
bench = design["bench"]
runs = [run for run in bench["plusargs"] if "+test=workload" in run.split()]
if os.environ["WORKLOAD_OPTION"]:
    runs = [os.environ["WORKLOAD_OPTION"]]
period = design["clocks"][0]["period_ns"]
print("BENCH_FILES=%s" % shlex.quote(" ".join(bench["files"])))
print("INCLUDES=%s" % shlex.quote(" ".join("-I" + path for path in (design.get("inc") or []) + (bench.get("inc") or []))))
print("MACRO_MODELS=%s" % shlex.quote(" ".join(macro["model"] for macro in design.get("macros") or [])))
print("WORKLOAD=%s" % shlex.quote("%s +period_ns=%g" % (runs[0] if runs else "", period)))
PY
)"
[ -n "$MACRO_MODELS" ] || fail "design.json names no macro models"
if [ -z "$workload" ]; then
  case "$WORKLOAD" in
    *test=workload*) ;;
    *) fail "design.json has no +test=workload run" ;;
  esac
fi
case "$WORKLOAD" in
  *+test=*) ;;
  *) fail "the workload run names no test: $WORKLOAD" ;;
esac
echo "power: workload run $WORKLOAD"
for model in $MACRO_MODELS $BENCH_FILES; do
  [ -f "$model" ] || fail "missing $model"
done

# The bench's memory models scramble their read data in every cycle without
# a read, so that a late sample fails, and that toggling reaches every reader
# of the memories. A compiled SRAM holds its read data until the next read,
# and with --hold-read the activity comes from models that do the same.
if [ "$hold_read" -eq 1 ]; then
  MACRO_MODELS=flow/gatesim/macros_hold.v
fi

# NETLIST AND CELL MODELS
sh flow/gatesim/cell_models.sh build/lib "$cells"
GATESIM_ODB=$database GATESIM_OUT=$out GATESIM_CHAINS=0 GATESIM_PINS=$out/pins.tsv \
  openroad -exit -no_init -no_splash -log "$out/write_netlist.log" flow/gatesim/write_netlist.tcl > /dev/null ||
  fail "netlist not written, see $out/write_netlist.log"

# GATE-LEVEL BENCH
# The build is kept while its inputs and options stay the same.
sources="$cells flow/gatesim/cells_extra.v $MACRO_MODELS $out/fulvetta_fpe.v $BENCH_FILES flow/gatesim/power_top.sv"
options="--binary --timing -O1 -j 4 --x-assign unique --x-initial unique --trace --trace-underscore"
# shellcheck disable=SC2086
build_hash=$({ echo "$options $INCLUDES"; cat $sources flow/gatesim/power_trace.vlt tb/*.svh; } | sha256sum | cut -d' ' -f1)
if [ -x "$out/obj/power_bench" ] && [ "$(cat "$out/obj/build.hash" 2>/dev/null)" = "$build_hash" ]; then
  echo "power: gate-level bench unchanged, not rebuilt"
else
  rm -f "$out/obj/build.hash"
  # shellcheck disable=SC2086
  verilator $options -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module power_top $INCLUDES -Mdir "$out/obj" -o power_bench $sources flow/gatesim/power_trace.vlt \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
  echo "$build_hash" > "$out/obj/build.hash"
fi
built=$(date +%s)

# The whole workload first, from a random start: it must pass for its
# windows to count, and it prints them.
# shellcheck disable=SC2086
"$out/obj/power_bench" $WORKLOAD +verilator+rand+reset+2 +verilator+seed+5 > "$out/workload.log" 2>&1 || true
last=$(grep -v '^- \|^\[\|^%' "$out/workload.log" | tail -1)
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/workload.log"; then
  grep "MISMATCH\|watchdog\|Error" "$out/workload.log" | head -10 || true
  fail "the gate-level workload does not pass, see $out/workload.log"
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$out/workload.log" | tail -1
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  [ -n "$value" ] || fail "the workload printed no window figures, see $out/workload.log"
done
echo "power: gate-level workload BENCH PASS, load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

# ACTIVITY AND POWER OF EACH WINDOW
window_power() {
  local name=$1
  local from=$2
  local to=$3
  # shellcheck disable=SC2086
  "$out/obj/power_bench" $WORKLOAD +verilator+rand+reset+2 +verilator+seed+5 \
    +dump_file="$out/$name.nets.vcd" +dump_from_ns="$from" +dump_to_ns="$to" > "$out/$name.log" 2>&1 || true
  grep -q "^POWER WINDOW $from to $to ns" "$out/$name.log" || fail "the $name window run did not reach $to ns, see $out/$name.log"
  grep -q "BENCH FAIL\|MISMATCH" "$out/$name.log" && fail "the $name window run failed, see $out/$name.log"
  [ -s "$out/$name.nets.vcd" ] || fail "no activity in $out/$name.nets.vcd"
  python3 flow/gatesim/vcd_pins.py "$out/pins.tsv" power_top.bench.dut "$out/$name.nets.vcd" "$out/$name.vcd" ||
    fail "no pin activity for the $name window"
  rm -f "$out/$name.nets.vcd"
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=flow LIB_DIR=build/lib OUT_DIR=build/flow \
    CONSTRAINTS_DIR=constraints THREADS=4 GATESIM_ODB=$database GATESIM_SPEF=$spef \
    GATESIM_VCD=$out/$name.vcd GATESIM_SCOPE=power_top/bench/dut GATESIM_REPORT=$out/$name.power.rpt \
    openroad -exit -no_init -no_splash -log "$out/$name.power.log" flow/gatesim/power_window.tcl > /dev/null ||
    fail "power of the $name window not reported, see $out/$name.power.log"
  # The sign-off power check wants the activity of 95% of the pins.
  awk '$1 == "vcd" {annotated = $2} $1 == "unannotated" {missing = $2}
       END {exit !(annotated > 0 && annotated >= 0.95 * (annotated + missing))}' "$out/$name.power.log" ||
    fail "activity on under 95% of the pins in the $name window, see $out/$name.power.log"
  if [ "$keep" -eq 0 ]; then
    rm -f "$out/$name.vcd"
  fi
}
window_power load "$load_start" "$load_end"
window_power idle "$idle_start" "$idle_end"

# RATIO
# Standard-cell power is the total without the macros and pads.
cell_power() {
  awk '$1 == "Total" {total = $5} $1 == "Macro" {macro = $5} $1 == "Pad" {pad = $5}
       END {if (total == "") exit 1; printf "%.6f", (total - macro - pad) * 1000}' "$out/$1.power.rpt"
}
load_mw=$(cell_power load) || fail "no power figures in $out/load.power.rpt"
idle_mw=$(cell_power idle) || fail "no power figures in $out/idle.power.rpt"
grep -h "^power:" "$out/load.power.log" | sort -u
for name in load idle; do
  awk -v name="$name" '$1 == "vcd" {annotated = $2} $1 == "unannotated" {missing = $2}
       END {printf "power: %s window, activity on %d of %d pins\n", name, annotated, annotated + missing}' "$out/$name.power.log"
done
echo "power: build $((built - start)) s, total $(($(date +%s) - start)) s"
verdict=$(awk -v idle="$idle_mw" -v load="$load_mw" -v limit="$limit" 'BEGIN {
  if (load <= 0) { print "FAIL"; exit }
  ratio = 100 * idle / load
  printf "%s: standard-cell idle %.3f mW, load %.3f mW, ratio %.2f%% (limit %g%%)", ratio <= limit ? "PASS" : "FAIL", idle, load, ratio, limit
}')
clock_note=""
if grep -q "clock power is an estimate" "$out/load.power.log"; then
  clock_note=", clock power an estimate until the tree is built"
fi
echo "POWER RATIO $verdict$clock_note"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac

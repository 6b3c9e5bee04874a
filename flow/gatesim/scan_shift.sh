#!/bin/bash
# Usage: scan_shift.sh [--defect] DATABASE [CHAIN_REPORT]
set -euo pipefail
cd "$(dirname "$0")/../.."

defect=""
if [ "${1:-}" = "--defect" ]; then
  # Chain 3 loses a link and chain 8 skips a flop.
  defect="3 8"
  shift
fi
database=${1:?usage: scan_shift.sh [--defect] DATABASE [CHAIN_REPORT]}
report=${2:-$(dirname "$database")/scan_chains.rpt}
out=build/gatesim/scan${defect:+_defect}
cells=build/gatesim/cells.v
mkdir -p "$out"
start=$(date +%s)

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for input in "$database" "$report" build/lib/approved.hash; do
  [ -f "$input" ] || fail "missing $input"
done

# The flow may rewrite its database during the run, so the database and its
# report are copied together first.
cp "$database" "$out/database.odb"
cp "$report" "$out/scan_chains.rpt"
database=$out/database.odb
report=$out/scan_chains.rpt

# CELL MODELS
sh flow/gatesim/cell_models.sh build/lib "$cells"

# NETLIST AND TRACED CHAINS
GATESIM_ODB=$database GATESIM_OUT=$out GATESIM_DEFECT=$defect \
  openroad -exit -no_init -no_splash -log "$out/write_netlist.log" flow/gatesim/write_netlist.tcl > /dev/null ||
  fail "netlist not written, see $out/write_netlist.log"
grep '^defect' "$out/write_netlist.log" || true

# Lengths from the flow's report, checked against the traced netlist
plusargs=""
for chain in $(seq 0 11); do
  reported=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $4}' "$report")
  traced=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $4}' "$out/chains.txt")
  inversions=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain {print $6}' "$out/chains.txt")
  [ -n "$reported" ] || fail "chain $chain missing from $report"
  [ -n "$traced" ] || fail "chain $chain not traced"
  [ "$reported" = "$traced" ] || fail "chain $chain traces $traced flops in the netlist, $report gives $reported"
  plusargs="$plusargs +length$chain=$reported +inversions$chain=$inversions"
done
echo "scan shift: chains traced as reported ($(awk '{printf "%s ", $4}' "$out/chains.txt"))"

# SIMULATION
verilator --binary --timing -O1 -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  "$cells" flow/gatesim/cells_extra.v flow/gatesim/macros_zero.v "$out/fulvetta_fpe.v" flow/gatesim/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
built=$(date +%s)

# The flops start from random values, which the shift must flush out.
# shellcheck disable=SC2086
"$out/obj/scan_shift" $plusargs +verilator+rand+reset+2 +verilator+seed+7 > "$out/scan_shift.log" 2>&1 || true
grep '^chain' "$out/scan_shift.log" || true
echo "scan shift: build $((built - start)) s, simulation $(($(date +%s) - built)) s"
verdict=$(grep '^SCAN SHIFT' "$out/scan_shift.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/scan_shift.log"
echo "$verdict"
case "$verdict" in
  "SCAN SHIFT PASS"*) exit 0 ;;
  *) exit 1 ;;
esac

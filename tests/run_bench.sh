#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

eval "$(python3 - <<'PY'
import json, shlex
design = json.load(open("design.json"))
bench = design.get("bench") or {}
# The memory models stand in for the macros, as the sign-off macro table does.
models = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x256.sv", "tb/models/fakeram7_64x256.sv"]
files = models + (bench.get("files") or ["tb/fpe_tb_pkg.sv", "tb/fpe_tb.sv"])
plusargs = bench.get("plusargs") or ["+test=workload", "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
                                     "+test=resets +seed=2 +verilator+rand+reset+1", "+test=pipeline",
                                     "+test=backpressure", "+test=sweeper", "+test=ring", "+test=agree",
                                     "+test=workload +seed=2", "+test=backpressure +seed=3", "+test=sweeper +seed=4"]
includes = (design.get("inc") or []) + (bench.get("inc") or ["tb"])
print("DESIGN_FILES=%s" % shlex.quote(" ".join(design["files"])))
print("BENCH_FILES=%s" % shlex.quote(" ".join(files)))
print("BENCH_TOP=%s" % shlex.quote(bench.get("top") or "fpe_tb"))
print("INCLUDES=%s" % shlex.quote(" ".join("-I" + path for path in includes)))
print("RUNS=%s" % shlex.quote("\n".join(plusargs)))
PY
)"

verilator --binary --timing -O2 --x-assign unique -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style $INCLUDES -Irtl \
  --top-module "$BENCH_TOP" -Mdir "$out/obj" $DESIGN_FILES $BENCH_FILES -o bench > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

# Arguments replace the runs of design.json with one run
if [ $# -gt 0 ]; then
  RUNS="$*"
fi

passed=0
failed=0
total_start=$(date +%s.%N)
echo "$RUNS" | {
  while IFS= read -r run; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/bench" $run +period_ns=1 > "$out/$name.log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- \|^\[' "$out/$name.log" | grep -v '^%' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
      passed=$((passed + 1))
      echo "PASS $run ($seconds s)"
    else
      failed=$((failed + 1))
      echo "FAIL $run ($seconds s)"
      grep "MISMATCH\|watchdog" "$out/$name.log" | head -5
    fi
    case "$run" in
      *test=agree*)
        if python3 model/fpe_model.py compare tests/cases/agree.hex "$out/$name.log" > "$out/agree_compare.log"; then
          passed=$((passed + 1))
          echo "PASS model agreement ($(tail -1 "$out/agree_compare.log"))"
        else
          failed=$((failed + 1))
          echo "FAIL model agreement"
          head -5 "$out/agree_compare.log"
        fi
        ;;
    esac
  done
  echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/reset_x
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o "$out/reset_x.vvp" -I rtl tb/models/*.sv $files tests/reset_x/reset_x_tb.sv
# Arguments go to the simulation: +skip_core_reset leaves the core unreset and
# must fail.
vvp -n "$out/reset_x.vvp" "$@" | tee "$out/reset_x.log"
grep -q "^RESET X PASS" "$out/reset_x.log"

#!/bin/sh
# Usage: cell_models.sh LIB_DIR OUT_FILE
set -eu
lib_dir=$1
out=$2
mkdir -p "$(dirname "$out")"

# The clock gates have a state table, which read_liberty leaves out, and the
# latches come from cells_extra.v so that Verilator sees an always_latch.
script=$(mktemp)
for lib in "$lib_dir"/asap7sc7p5t_*_SS_nldm_*.lib; do
  echo "read_liberty -ignore_miss_func $lib"
done > "$script"
echo "delete DLL* DHL*" >> "$script"
echo "write_verilog -noattr $out" >> "$script"
yosys -q -l "$out.log" -s "$script"
rm -f "$script"
echo "cell models: $(grep -c '^module' "$out") cells in $out"

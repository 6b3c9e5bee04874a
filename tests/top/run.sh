#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=flow LIB_DIR=${LIB_DIR:-build/lib} CONSTRAINTS_DIR=constraints
export VIEWS_DIR=${VIEWS_DIR:-build/flow/views} THREADS=${THREADS:-4}
out=${TOP_OUT:-build/top}
export OUT_DIR=$out
mkdir -p "$out"

# Each view and corner in a session of its own
for corner in SS FF; do
  for view in abstract flat; do
    TOP_VIEW=$view TOP_CORNER=$corner openroad -exit -no_init -no_splash -log "$out/${view}_$corner.log" tests/top/top_timing.tcl > /dev/null
  done
done

# Abstract minus flat, setup at SS and hold at FF
grep -h "^top: " "$out"/*_SS.log "$out"/*_FF.log | awk '
  { key = $3 " " $4 " " $5 " " $6; slack[$2 " " key] = $8; keys[key] = 1 }
  END {
    for (key in keys) {
      split(key, part, " ")
      if ((part[1] == "SS" && part[4] == "setup") || (part[1] == "FF" && part[4] == "hold")) {
        printf "top: %s %s %s %s, abstract %.2f ps, flat %.2f ps, difference %.2f ps\n", part[1], part[2], part[3], part[4], slack["abstract " key], slack["flat " key], slack["abstract " key] - slack["flat " key]
      }
    }
  }' | sort | tee "$out/difference.txt"

#!/bin/sh
# Clock edge check of a final layout: check_clock_edge.tcl for func and
# shift at SS and FF, each in a session of its own, side by side. Prints
# CLOCK EDGE PASS or CLOCK EDGE FAIL and exits 1 on a failure or a session
# that ended without its verdict.
# Usage: check_clock_edge.sh ODB SPEF
set -u
if [ $# -ne 2 ]; then
  echo "usage: check_clock_edge.sh ODB SPEF"
  exit 2
fi
odb=$1
spef=$2
out=${OUT_DIR:-build/flow}/clock_edge
rm -rf "$out"
mkdir -p "$out"

# SESSIONS
for mode in func shift; do
  for corner in SS FF; do
    (CHECK_INPUT=$odb CHECK_SPEF=$spef CHECK_MODE=$mode CHECK_CORNER=$corner THREADS=1 \
      openroad -exit -no_init -no_splash flow/check_clock_edge.tcl > "$out/${mode}_$corner.log" 2>&1
     echo $? > "$out/${mode}_$corner.rc") &
  done
done
wait

# VERDICT
failed=0
for mode in func shift; do
  for corner in SS FF; do
    log=$out/${mode}_$corner.log
    grep "^check_clock_edge: " "$log"
    if [ "$(cat "$out/${mode}_$corner.rc" 2>/dev/null)" != 0 ] || ! grep -q "^check_clock_edge: $mode $corner PASS$" "$log"; then
      echo "clock edge: FAIL $mode $corner, see $log"
      failed=1
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "CLOCK EDGE FAIL"
  exit 1
fi
echo "CLOCK EDGE PASS"

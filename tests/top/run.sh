#!/bin/sh
# One-slice top: every port path of the hand-off views against flat timing
# of the block on its SPEF, in func and shift at SS and FF, setup and hold.
# A view may read less slack than flat, by at most TOP_PESSIMISM ps, never
# more, and each side must time the same port paths. Prints TOP CHECK PASS
# or TOP CHECK FAIL and exits 1 on a failure or a session that did not end.
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=flow LIB_DIR=${LIB_DIR:-build/lib} CONSTRAINTS_DIR=constraints
export VIEWS_DIR=${VIEWS_DIR:-build/flow/views} THREADS=${TOP_THREADS:-2}
out=${TOP_OUT:-build/top}
pessimism=${TOP_PESSIMISM:-5.0}
export OUT_DIR=$out
rm -rf "$out"
mkdir -p "$out"

# Each view, mode and corner in a session of its own, all at once
pids=""
for mode in func shift; do
  for corner in SS FF; do
    for view in abstract flat; do
      (TOP_VIEW=$view TOP_MODE=$mode TOP_CORNER=$corner openroad -exit -no_init -no_splash \
        -log "$out/${view}_${mode}_$corner.log" tests/top/top_timing.tcl > /dev/null 2>&1
       echo $? > "$out/${view}_${mode}_$corner.rc") &
      pids="$pids $!"
    done
  done
done
wait $pids

failed=0
for mode in func shift; do
  for corner in SS FF; do
    for view in abstract flat; do
      session=${view}_${mode}_$corner
      if [ "$(cat "$out/$session.rc" 2>/dev/null)" != 0 ]; then
        echo "top: FAIL session $session did not end, see $out/$session.log"
        failed=1
      elif ! grep -q "^top: $view $mode $corner [0-9]* port paths$" "$out/$session.log"; then
        echo "top: FAIL session $session wrote no count of its port paths"
        failed=1
      elif grep -q "STA-1111" "$out/$session.log"; then
        echo "top: FAIL session $session read a Liberty pair whose libraries differ in their arcs"
        failed=1
      fi
    done
  done
done
if [ $failed -ne 0 ]; then
  echo "TOP CHECK FAIL: a session failed"
  exit 1
fi

# View minus flat for each port path; a bus is summed up by its name.
grep -h "^top: " "$out"/*.log | awk -v limit="$pessimism" '
  NF == 7 && ($7 == "none" || $7 ~ /^-?[0-9]+\.[0-9][0-9]$/) {
    key = $3 " " $4 " " $6 " " $5
    slack[$2 " " key] = $7
    keys[key] = 1
    next
  }
  NF == 7 && $6 == "port" && $7 == "paths" { next }
  { print "top: FAIL unparsed line: " $0; bad++ }
  END {
    for (key in keys) {
      split(key, part, " ")
      view = slack["abstract " key]; flat = slack["flat " key]
      if (view == "" || flat == "") {
        printf "top: FAIL %s missing from one side\n", key; bad++; continue
      }
      if (view == "none" && flat == "none") { continue }
      if (view == "none" || flat == "none") {
        printf "top: FAIL %s %s: view %s, flat %s, a port path on one side only\n", part[1], part[2], view, flat; bad++
        continue
      }
      difference = view - flat
      paths++
      if (difference > 0.005) {
        printf "top: FAIL %s %s %s %s: view %.2f ps, flat %.2f ps, %.2f ps more slack than flat\n", part[1], part[2], part[3], part[4], view, flat, difference; bad++
      } else if (difference < -limit) {
        printf "top: FAIL %s %s %s %s: view %.2f ps, flat %.2f ps, %.2f ps less slack than flat, over %s ps\n", part[1], part[2], part[3], part[4], view, flat, -difference, limit; bad++
      }
      port = part[4]; sub(/\[[0-9]+\]$/, "", port)
      group = part[1] " " part[2] " " part[3] " " port
      if (!(group in most) || -difference > most[group]) most[group] = -difference
      if (!(group in least) || -difference < least[group]) least[group] = -difference
      count[group]++
    }
    for (group in count) {
      printf "top: %s, %d ports, view less than flat by %.2f to %.2f ps\n", group, count[group], least[group], most[group] | "sort"
    }
    close("sort")
    if (paths == 0) { print "top: FAIL no port path compared"; bad++ }
    if (bad > 0) { printf "TOP CHECK FAIL: %d of %d port paths or lines\n", bad, paths; exit 1 }
    printf "TOP CHECK PASS: %d port paths, none more optimistic than flat, none over %s ps more pessimistic\n", paths, limit
  }' > "$out/difference.txt"
status=$?
grep "^top: FAIL" "$out/difference.txt" | head -40
grep "^top: [a-z]* [SF][SF] [a-z]* [a-z_]*, " "$out/difference.txt"
tail -n 1 "$out/difference.txt"
exit $status

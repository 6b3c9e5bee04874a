#!/bin/sh
# Deliberate test bug: the func Liberty views and top constraints of release
# 1.0 in place of the built ones, each 1.0 Liberty file as both the max and
# the min library of its corner's pair. They were written by flow/views.tcl
# at commit f6183a6 from run full-8's layout (views_1_0/ holds them as
# committed then), carry none of the block's derates and give each output
# one table from the late paths, so the one-slice top reads some port paths
# with more slack than flat timing.
set -e
cd "$(dirname "$0")/../.."
views=build/flow/views
for corner in SS FF; do
  for name in fulvetta_fpe_${corner}_max.lib fulvetta_fpe_${corner}_min.lib fulvetta_fpe_$corner.sdc; do
    test -f "$views/$name"
    # Replace the file itself, not the target of a link into a shared folder.
    rm -f "$views/$name"
  done
  cp "tests/faults/views_1_0/fulvetta_fpe_$corner.lib" "$views/fulvetta_fpe_${corner}_max.lib"
  cp "tests/faults/views_1_0/fulvetta_fpe_$corner.lib" "$views/fulvetta_fpe_${corner}_min.lib"
  cp "tests/faults/views_1_0/fulvetta_fpe_$corner.sdc" "$views/fulvetta_fpe_$corner.sdc"
done

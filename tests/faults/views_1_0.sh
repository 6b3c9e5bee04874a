#!/bin/sh
# Deliberate test bug: the func Liberty views and top constraints of release
# 1.0 in place of the built ones. They were written by flow/views.tcl at
# commit f6183a6 from run full-8's layout (views_1_0/ holds them as
# committed then), carry none of the block's derates and give each output
# one table from the late paths, so the one-slice top reads some port paths
# with more slack than flat timing.
set -e
cd "$(dirname "$0")/../.."
views=build/flow/views
for name in fulvetta_fpe_SS.lib fulvetta_fpe_FF.lib fulvetta_fpe_SS.sdc fulvetta_fpe_FF.sdc; do
  test -f "$views/$name"
  # Replace the file itself, not the target of a link into a shared folder.
  rm -f "$views/$name"
  cp "tests/faults/views_1_0/$name" "$views/$name"
done

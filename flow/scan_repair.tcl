# Electrical repair with the scan enable free. scan_en is held constant in
# both modes and repair_design skips constant nets, so the test-enable pins
# of the gates cloned at the clock-tree stage kept 51 slew misses through
# three global-route rounds in run gr-6. Its case analysis is lifted while
# repair runs and set again for the given mode.
proc repair_design_scan {mode args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

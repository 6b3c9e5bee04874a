source $::env(FLOW_DIR)/clock_edges.tcl
# HOLD IN SHIFT
# The tester pulses clk and ring_clk together while the chains shift, so
# paths between the two domains have a hold check in shift that func, where
# the clocks are asynchronous, waives. In run full-2 they missed hold by up
# to 157 ps at SS (the handshake synchronizers' first stages, 76 endpoints,
# and scan_out[0]), since repair had only seen func.
#
# The session holds func. The func exceptions between the two clocks (the
# one-cycle bound and the hold waiver) are lifted, the shift constraints are
# read over them, hold is repaired, and func is read again, which restores
# its clocks, case analysis and exceptions. On run full-2's final layout the
# figures read so matched sign-off's: shift hold -157.0 ps at SS, and func
# unchanged after the return (-114.9 ps setup at SS, -6.7 ps hold at FF).
proc repair_shift_hold {label margin utilization} {
  foreach {from to} {ring_clk clk clk ring_clk} {
    unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  read_mode_range shift
  # The case value of scan_en also holds the clock gates' test enables at 1,
  # and an ICG held so passes no edge in OpenSTA, which left every register
  # behind a gate untimed: 4 hold misses where sign-off, which times them,
  # counted 76 on full-3's layout (-8.16 ns in all at SS; sign-off -8.10).
  # The value is therefore put on the scan flops' enables alone.
  set scan_enables [lsearch -all -inline -glob \
    [lmap pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "direction == input"] {get_full_name $pin}] */SE]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins $scan_enables]
  puts "$label: scan enable held at [llength $scan_enables] scan flops in shift"
  report_corner_slacks "$label: shift before hold repair"
  repair_timing -hold -hold_margin $margin -max_utilization $utilization
  report_corner_slacks "$label: shift after hold repair"
  unset_case_analysis [get_pins $scan_enables]
  read_mode_range func
}

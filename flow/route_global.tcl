source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_edges.tcl
source $::env(FLOW_DIR)/scan_repair.tcl

# DATABASE AND CORNERS
read_db $out_dir/cts.odb
read_corners
set_parasitics
set ::clock_tree_built 1
read_mode_range func
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells */DFFHQx4_*]
report_step "route_global: start"

# GLOBAL ROUTE
# With the platform's adjustment of 0.25 on every layer, five rounds left
# 1,394 gcells of overflow, 1,107 of them on M6 under the middle of the macro
# row, and fifty rounds had not ended after 20 minutes. With 0.10 on M4 to M7
# the route had none after 2 minutes (run route-1). M2 and M3 keep 0.25 for
# pin access. The macro pins are M4 stubs on one edge, so each gets two
# gcells of extension. A route that leaves overflow writes its database for
# inspection and fails.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_macro_extension 2
pin_access
if {[catch {global_route -congestion_iterations 50 \
    -congestion_report_file $out_dir/route_global.congestion.rpt -verbose} message]} {
  puts "route_global: FAIL, $message"
  write_db $out_dir/route_global_failed.odb
  exit 1
}
report_step "route_global: routed"

# REPAIR ON THE ROUTE
# Slew and load first, then setup at SS and hold at FF, from the approved
# list only, with bounded passes. Moved cells get their routes again. In run
# full-1 one round ended at -6.4 ps on the estimate, but the new and moved
# nets took detours when routed again, and setup fell back to -126.7 ps with
# 21 slew misses on them. So each round is judged on its new route, and a
# further round follows while setup or slew misses, three rounds at most.
# Run full-2 closed at +5.1 ps on this route's estimate and read -114.9 ps
# once extracted. On its worst path (into u_fwd_way1.u_macro/wd_in[16]) the
# data arrived 204 ps later extracted than estimated, 107 ps of it on one
# net whose routed wire carried 45 fF against 26 estimated, with 357 ps of
# slew at its sink; 277 pins were over the slew limit once extracted. Slew
# and load are therefore repaired with a 20% margin, and setup with 40 ps.
# Run full-3 read +3.6 ps of hold at FF on this route's estimate and -16.0 ps
# extracted, so hold is repaired with 20 ps.
set utilization_limit 62
set hold_margin 20
proc repair_round {} {
  global utilization_limit hold_margin
  repair_design_scan func -max_utilization $utilization_limit -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 40 -max_passes 20 -max_buffer_percent 5 \
    -max_utilization $utilization_limit -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -max_utilization $utilization_limit
  # Hold in shift, then func hold again (design review P-7).
  repair_shift_hold route_global $hold_margin $utilization_limit
  repair_timing -hold -hold_margin $hold_margin -max_utilization $utilization_limit
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out_dir/route_global.congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_corner_slacks "route_global: before repair"
# Leakage recovery stays in the ECO stage: here, after its swaps on the
# estimated parasitics of this route, the next repair stopped with EST-0104
# (inconsistent parasitics state), with the estimate made again or not.
source $::env(FLOW_DIR)/shift_hold.tcl
for {set round 1} {$round <= 3} {incr round} {
  repair_round
  report_corner_slacks "route_global: after repair round $round"
  set setup_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set slew_misses [sta::max_slew_violation_count]
  puts [format "route_global: round %d, setup WNS %.1f ps, %d slew misses" $round $setup_worst $slew_misses]
  if {$setup_worst >= 0 && $slew_misses == 0} { break }
}
report_step "route_global: repaired"

# ANTENNAS
repair_antennas -iterations 3
check_placement -verbose

# TIMING ON THE ROUTE
estimate_parasitics -global_routing
report_corner_slacks "route_global"
report_check_types -max_slew -max_capacitance -violators
report_cell_usage
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $out_dir/route_global.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $out_dir/route_global.hold.rpt

save_stage route_global

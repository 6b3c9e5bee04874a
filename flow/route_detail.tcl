source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_edges.tcl

# DATABASE
read_db $out_dir/route_global.odb
read_corners
set_parasitics
set ::clock_tree_built 1
read_mode_range func
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  puts "route_detail: FAIL, the database has no global route"
  exit 1
}
report_step "route_detail: start"

# DETAILED ROUTE
# Signals on M2 to M7; M8 and M9 carry the grid only. The rounds are bounded:
# in run full-1 the count fell to 25 by round 12 and then hovered between 8
# and 27 for over an hour without a database. Violations left after round 20
# go to the ECO stage with the database saved. Each round's markers are
# kept, since the first round's were lost in run full-4 (run route-2).
detailed_route \
  -output_drc $out_dir/route_detail.drc.rpt -output_maze $out_dir/route_detail.maze.log \
  -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1
report_step "route_detail: routed"
# Saved before the antenna rounds, so that a failure there keeps the route.
write_db $out_dir/route_detail_routed.odb

# ANTENNAS
# Each repair costs another detailed route, so at most two rounds.
set rounds 0
while {[check_antennas -report_file $out_dir/route_detail.antenna.rpt] && $rounds < 2} {
  if {[catch {repair_antennas} message]} {
    puts "route_detail: FAIL, antenna repair stopped: $message"
    exit 1
  }
  detailed_route \
    -output_drc $out_dir/route_detail.drc.rpt -verbose 1
  incr rounds
}

# RESULT
set violations 0
if {[file exists $out_dir/route_detail.drc.rpt]} {
  set violations [regexp -all -line {^violation type:} [read [open $out_dir/route_detail.drc.rpt]]]
}
puts "route_detail: $violations routing violations left"
report_design_area
save_stage route_detail

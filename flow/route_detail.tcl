source $::env(FLOW_DIR)/common.tcl

# DATABASE
read_db $out_dir/route_global.odb
read_corners
set_parasitics
set ::clock_tree_built 1
read_mode func
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  puts "route_detail: FAIL, the database has no global route"
  exit 1
}
report_step "route_detail: start"

# DETAILED ROUTE
# Signals on M2 to M7; M8 and M9 carry the grid only.
detailed_route \
  -output_drc $out_dir/route_detail.drc.rpt -output_maze $out_dir/route_detail.maze.log \
  -drc_report_iter_step 10 -verbose 1
report_step "route_detail: routed"

# ANTENNAS
# Each repair costs another detailed route, so at most two rounds.
set rounds 0
while {[check_antennas -report_file $out_dir/route_detail.antenna.rpt] && $rounds < 2} {
  repair_antennas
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

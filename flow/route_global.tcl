source $::env(FLOW_DIR)/common.tcl

# DATABASE AND CORNERS
read_db $out_dir/cts.odb
read_corners
set_parasitics
set ::clock_tree_built 1
read_mode func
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
# list only, with bounded passes. Moved cells get their routes again.
estimate_parasitics -global_routing
report_corner_slacks "route_global: before repair"
set utilization_limit 62
repair_design -max_utilization $utilization_limit
repair_timing -setup -setup_margin 5 -max_passes 20 -max_buffer_percent 5 \
  -max_utilization $utilization_limit -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_utilization $utilization_limit
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_global.congestion_repair.rpt
global_connect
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

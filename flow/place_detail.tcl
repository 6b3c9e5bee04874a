source $::env(FLOW_DIR)/common.tcl

load_stage repair
read_mode func
set_routing_layers -signal M2-M7 -clock M4-M7

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators
source $::env(FLOW_DIR)/report_paths.tcl
report_units $out_dir/place_detail.units.rpt 5000
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $out_dir/place_detail.paths.rpt

save_stage place_detail

# CONGESTION
# A global route of the legal placement, for the congestion map and for
# timing on routed wire estimates
set_global_routing_layer_adjustment M2-M7 0.5
global_route -allow_congestion -congestion_report_file $out_dir/place_detail.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

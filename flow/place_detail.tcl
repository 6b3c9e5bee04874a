source $::env(FLOW_DIR)/common.tcl

load_stage repair
read_mode func
set_routing_layers -signal M2-M7 -clock M4-M7
report_step "place_detail: start"

# SPARE CELLS AND LEGAL PLACEMENT
source $::env(FLOW_DIR)/spare_cells.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
report_spare_cells $out_dir/spare_cells.rpt

# PLACED TIMING
estimate_parasitics -placement
report_step "place_detail: legal placement"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_cell_usage
source $::env(FLOW_DIR)/report_paths.tcl
report_units $out_dir/place_detail.units.rpt 5000
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $out_dir/place_detail.paths.rpt

save_stage place_detail

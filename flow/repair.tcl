source $::env(FLOW_DIR)/common.tcl

load_stage scan_stitch
read_mode func
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells */DFFHQx4_*]
estimate_parasitics -placement
report_step "repair: start"

# ELECTRICAL REPAIR
# The scan enable and the hash index nets carry the largest fan-outs. A 10%
# margin on slew and load leaves room for the routed wires.
# scan_en is held constant in both modes and repair skips constant nets, so
# its case analysis is lifted while repair buffers it.
set utilization_limit 56
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $utilization_limit
set_case_analysis 0 [get_ports scan_en]
report_step "repair: electrical"

# SETUP REPAIR
# Only cells of the approved list are loaded, so every new or resized cell
# comes from it. The clocks are still ideal here. Repair works on the worst
# tenth of the failing endpoints with a bounded number of passes each, since
# the rest of the misses lie in logic that the RTL is changing.
# Buffer removal is skipped: its slew estimate walks the whole timing graph
# for every candidate, and the first pass had not ended after eight minutes.
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_passes 20 \
  -max_buffer_percent 10 -max_utilization $utilization_limit \
  -skip_buffer_removal
estimate_parasitics -placement
report_step "repair: setup"
report_cell_usage
source $::env(FLOW_DIR)/report_paths.tcl
report_units $out_dir/repair.units.rpt 5000

# New buffers get their supplies from the grid's connection rules.
global_connect

save_stage repair

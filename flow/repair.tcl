source $::env(FLOW_DIR)/common.tcl

load_stage scan_stitch
read_mode func
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells */DFFHQx4_*]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The scan enable and the hash index nets carry the largest fan-outs.
repair_design

# SETUP REPAIR
# Only cells of the approved list are loaded, so every new or resized cell
# comes from it. The clocks are still ideal here.
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage repair

source $::env(FLOW_DIR)/common.tcl

# INPUTS
# One mode a session, since the port budgets' reference pins can't be
# replaced once set.
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$out_dir/final"}]
set mode $::env(FINAL_MODE)
set sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
foreach path [list $final_dir/$design.odb $final_dir/$design.spef $sdc] {
  if {![file isfile $path]} {
    utl::error FLW 201 "final_sdc: missing input $path"
  }
}
set output $final_dir/$design.$mode.sdc
file delete -force $output

read_db $final_dir/$design.odb
read_timing_views
set_parasitics
read_spef $final_dir/$design.spef

# CONSTRAINTS AS READ
set ::clock_tree_built 1
read_mode $mode
write_sdc -no_timestamp $output
if {![file isfile $output] || [file size $output] == 0} {
  utl::error FLW 202 "final_sdc: $output was not written"
}

# SLOW CORNER TIMING
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(FLOW_DIR)/common.tcl

# INPUTS
# The slice is read into the top from its abstract and Liberty view, or on
# its own from its final netlist and SPEF, one corner a session. The top joins
# every port of the slice to a port of its own name, so one constraints file
# serves both.
set view $::env(TOP_VIEW)
set corner $::env(TOP_CORNER)
set views_dir $::env(VIEWS_DIR)
set top_dir [file dirname [info script]]
if {$view ni {abstract flat} || $corner ni {SS FF}} {
  error "top_timing: TOP_VIEW is $view and TOP_CORNER $corner, not abstract or flat and SS or FF"
}
set inputs [list $top_dir/top.sdc $views_dir/${design}_$corner.sdc]
if {$view eq "abstract"} {
  lappend inputs $top_dir/fulvetta_fpe_top.v $views_dir/$design.lef $views_dir/${design}_$corner.lib
} else {
  lappend inputs $views_dir/$design.v $views_dir/${design}_all_corners.spef
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "top_timing: missing input $path"
  }
}

# TOP
# The driving cells of the constraints need the standard cells' Liberty in
# both views.
read_timing_views $corner
if {$view eq "abstract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views_dir/$design.lef
  read_liberty $views_dir/${design}_$corner.lib
  read_verilog $top_dir/fulvetta_fpe_top.v
  link_design fulvetta_fpe_top
} else {
  read_physical_views
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_all_corners.spef
  report_parasitic_annotation
}
read_sdc $top_dir/top.sdc

# PORT PATHS
# One input to a register of the slice and one register of the slice to an
# output, then the worst core-clock input and output.
set inputs [get_ports {desc_valid desc_data* rec_ready}]
set outputs [get_ports {desc_ready rec_valid rec_data*}]
set paths [list \
  input desc_data\[0\] [list -from [get_ports {desc_data[0]}]] \
  output rec_data\[0\] [list -to [get_ports {rec_data[0]}]] \
  input worst [list -from $inputs] \
  output worst [list -to $outputs]]
foreach {kind name options} $paths {
  foreach side {max min} check {setup hold} {
    set found [find_timing_paths {*}$options -path_delay $side]
    if {[llength $found] == 0} {
      error "top_timing: no $check path for the $kind $name"
    }
    set path [lindex $found 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "top: %s %s %s %s %s slack %.2f ps from %s to %s" $view $corner $kind $name $check \
      [get_property $path slack] $start $end]
    report_checks {*}$options -path_delay $side -format full_clock_expanded -fields {slew capacitance} -digits 2
  }
}

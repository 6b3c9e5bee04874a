source $::env(FLOW_DIR)/common.tcl

# INPUTS
# The slice is read into the top from its abstract and Liberty pair, or on
# its own from its final netlist and SPEF, one mode and corner a session.
# The top joins every port of the slice to a port of its own name, so one
# constraints file serves both.
set view $::env(TOP_VIEW)
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
set views_dir $::env(VIEWS_DIR)
set top_dir [file dirname [info script]]
if {$view ni {abstract flat} || $corner ni {SS FF} || $mode ni {func shift}} {
  error "top_timing: TOP_VIEW is $view, TOP_CORNER $corner and TOP_MODE $mode, not abstract or flat, SS or FF, func or shift"
}
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set inputs [list $top_dir/top.sdc $views_dir/$name.sdc $views_dir/$design.$mode.sdc]
if {$view eq "abstract"} {
  lappend inputs $::env(FLOW_DIR)/slice_top.v $views_dir/$design.lef $views_dir/${name}_max.lib $views_dir/${name}_min.lib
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
  read_liberty -max $views_dir/${name}_max.lib
  read_liberty -min $views_dir/${name}_min.lib
  read_verilog $::env(FLOW_DIR)/slice_top.v
  link_design fulvetta_fpe_top
} else {
  read_physical_views
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_all_corners.spef
  report_parasitic_annotation
}
set ::top_view $view
set ::top_sdc $views_dir/$name.sdc
set ::block_sdc $views_dir/$design.$mode.sdc
read_sdc $top_dir/top.sdc
# Flat, the clock gates must pass the clock in shift as the views' sessions
# let them (flow/shift_timing.tcl).
if {$view eq "flat" && $mode eq "shift"} {
  source $::env(FLOW_DIR)/shift_timing.tcl
  shift_case_without_gates 1
}

# PORT PATHS
# The worst setup and hold slack of the paths from each input and to each
# output, or none where the mode times no such path.
set ports {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name ni {clk ring_clk}} {
    lappend ports $port_name [get_property $port direction]
  }
}
set lines 0
foreach {port direction} $ports {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} check {setup hold} {
    set worst ""
    foreach end [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      set worst [format %.2f $worst]
    } else {
      set worst none
    }
    puts "top: $view $mode $corner $port $check $worst"
    incr lines
  }
}
puts "top: $view $mode $corner $lines port paths"

# The worst of each kind in full, for the record
foreach {kind options} [list input [list -from [all_inputs]] output [list -to [all_outputs]]] {
  foreach side {max min} {
    report_checks {*}$options -path_delay $side -format full_clock_expanded -fields {slew capacitance} -digits 2
  }
}

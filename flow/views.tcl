source $::env(FLOW_DIR)/common.tcl

# INPUTS
# One corner a session: with both loaded, the fast model takes the slow
# corner's delays.
set corner $::env(VIEWS_CORNER)
if {$corner ni {SS FF}} {
  utl::error FLW 301 "views: VIEWS_CORNER is $corner, not SS or FF"
}
set final_dir [expr {[info exists ::env(VIEWS_INPUT)] ? $::env(VIEWS_INPUT) : "$out_dir/final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$out_dir/views"}]
set inputs {}
foreach name {odb v pwr.v spef func.sdc shift.sdc} {
  lappend inputs $final_dir/$design.$name
}
lappend inputs $::env(CONSTRAINTS_DIR)/func.sdc
foreach path $inputs {
  if {![file isfile $path]} {
    utl::error FLW 302 "views: missing input $path"
  }
}
file mkdir $views_dir
set liberty $views_dir/${design}_$corner.lib
file delete -force $liberty

# CONSTRAINTS WITHOUT CLOCK DRIVERS
# The timing model counts a clock port's driving cell into every arc, so the
# functional constraints are read without the clock ports' driving cell.
set stream [open $::env(CONSTRAINTS_DIR)/func.sdc r]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set dropped 0
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s.*\[get_ports\s+\{?([^\]\}]*)\}?\]} $line -> ports]} {
    lappend kept $line
    continue
  }
  set clocks {}
  foreach port $ports {
    if {$port in {clk ring_clk}} {
      lappend clocks $port
    }
  }
  if {[llength $clocks] == 0} {
    lappend kept $line
    continue
  }
  if {[llength $clocks] != [llength $ports]} {
    utl::error FLW 303 "views: func.sdc gives the clock ports their driving cell together with other ports: $line"
  }
  incr dropped [llength $clocks]
}
if {$dropped != 2} {
  utl::error FLW 304 "views: $dropped driving cells of clk and ring_clk dropped from func.sdc, expected 2"
}
set views_sdc $views_dir/$design.views.sdc
set stream [open $views_sdc w]
puts $stream [join $kept "\n"]
close $stream

# LAYOUT AND PARASITICS
read_db $final_dir/$design.odb
read_timing_views $corner
set_parasitics
read_spef $final_dir/$design.spef
set ::clock_tree_built 1
read_sdc $views_sdc

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
if {![file isfile $liberty] || [file size $liberty] == 0} {
  utl::error FLW 305 "views: $liberty was not written"
}
report_worst_slack -max
report_worst_slack -min

# ABSTRACT AND COPIES
# The abstract and the copies do not depend on the corner, so the slow
# session writes them.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set stream [open $views_dir/$design.lef r]
  set pins [regexp -all -line {^\s*PIN\s} [read $stream]]
  close $stream
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$pins != $ports} {
    utl::error FLW 307 "views: the abstract has $pins pins for $ports ports"
  }
  foreach name {v pwr.v spef func.sdc shift.sdc} {
    file copy -force $final_dir/$design.$name $views_dir/$design.$name
  }
  foreach name {lef v pwr.v spef func.sdc shift.sdc} {
    if {![file isfile $views_dir/$design.$name] || [file size $views_dir/$design.$name] == 0} {
      utl::error FLW 306 "views: $views_dir/$design.$name was not written"
    }
  }
}

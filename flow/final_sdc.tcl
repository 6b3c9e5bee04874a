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
# In shift the port budgets' reference registers are chosen while scan_en
# is held on the pins behind the port, as flow/clock_edges.tcl explains,
# and the written file holds the port's case analysis again.
set ::clock_tree_built 1
set port_case {set_case_analysis 1 [get_ports scan_en]}
if {$mode eq "shift"} {
  source $::env(FLOW_DIR)/shift_timing.tcl
  set stream [open $sdc r]
  set text [read $stream]
  close $stream
  if {[regsub -all -line "^[string map {[ \\[ ] \\] . \\.} $port_case]\$" $text "shift_case_without_gates 1" text] != 1} {
    utl::error FLW 203 "final_sdc: $sdc does not hold scan_en once with '$port_case'"
  }
  set copy $final_dir/$design.shift.read.sdc
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_sdc $copy
  file delete $copy
} else {
  read_mode $mode
}
write_sdc -no_timestamp $output
if {![file isfile $output] || [file size $output] == 0} {
  utl::error FLW 202 "final_sdc: $output was not written"
}
if {$mode eq "shift"} {
  set stream [open $output r]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_case_analysis \S+ \[get_pins } $line]} {
      incr dropped
      if {$dropped == 1} {
        lappend kept "set_case_analysis 1 \[get_ports {scan_en}\]"
      }
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    utl::error FLW 204 "final_sdc: $output holds no case analysis on the pins behind scan_en"
  }
  set stream [open $output w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  puts "final_sdc: $dropped case analysis lines on pins replaced by scan_en's"
}

# SLOW CORNER TIMING
report_worst_slack -max
report_worst_slack -min
report_tns

# SLVT share of the instances that have Liberty, against the specification's
# limit. Taps, fill and decaps are physical only and are not counted.
# Usage: CHECK_INPUT=<odb or def> CHECK_REPORT=<file> [VT_LIMIT_PCT=32] openroad -exit check_vt.tcl

set input $::env(CHECK_INPUT)
set report $::env(CHECK_REPORT)
set limit_pct [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 32}]

if {![file exists $input]} {
  puts "check_vt: FAIL, $input is missing"
  exit 1
}
if {[string match *.def $input]} {
  source $::env(FLOW_DIR)/common.tcl
  read_physical_views
  read_def $input
} else {
  read_db $input
}

# COUNT BY FLAVOUR
set counts [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

# VERDICT
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set stream [open $report w]
foreach flavour {R L SL} {
  puts $stream [format "%-3s %7d" $flavour [dict get $counts $flavour]]
}
puts $stream [format "physical-only %d, macros %d" $physical $macros]
set status PASS
if {$total == 0} {
  puts $stream "no standard cells found"
  set status FAIL
} elseif {[llength $unknown] > 0} {
  puts $stream "masters of no known flavour: [lsort -unique $unknown]"
  set status FAIL
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts $stream [format "SLVT share %.1f%% of %d instances, limit %s%%" $share $total $limit_pct]
  if {$share > $limit_pct} {
    set status FAIL
  }
}
puts $stream "check_vt: $status"
close $stream
puts [read [open $report]]
if {$status ne "PASS"} {
  exit 1
}

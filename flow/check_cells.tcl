set input $::env(CHECK_INPUT)
set lib_dir $::env(LIB_DIR)
set report $::env(CHECK_REPORT)

proc read_list {path} {
  set stream [open $path r]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

# APPROVED AND BANNED NAMES
set banned [read_list $lib_dir/banned_cells.txt]
set approved [read_list $lib_dir/approved_cells.txt]
set dont_use [read_list $lib_dir/dont_use.txt]
if {[llength $banned] == 0 || [llength $approved] == 0} {
  puts "error: empty cell lists in $lib_dir"
  exit 1
}
foreach name $banned {
  set is_banned($name) 1
}
foreach name $approved {
  set is_approved($name) 1
}

# MASTERS BY INSTANCE
array set count {}
if {[string match *.odb $input]} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    incr count([[$inst getMaster] getName])
  }
} elseif {[string match *.v $input]} {
  set stream [open $input r]
  set text [read $stream]
  close $stream
  set pattern {(?n)^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
  foreach {whole master name} [regexp -all -inline $pattern $text] {
    if {$master in {module input output inout wire reg assign}} {
      continue
    }
    incr count($master)
  }
} else {
  puts "error: cannot read $input"
  exit 1
}
if {[array size count] == 0} {
  puts "error: no instances found in $input"
  exit 1
}

# JUDGEMENT
# Physical-only cells have no Liberty and lie outside the list.
set failures {}
set instances 0
set logic 0
set macros 0
foreach master [lsort [array names count]] {
  set number $count($master)
  incr instances $number
  if {[info exists is_banned($master)]} {
    lappend failures "$master banned ($number)"
    continue
  }
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      lappend failures "$master on the don't-use list ($number)"
    }
  }
  if {[string match *_ASAP7_75t_* $master]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {![info exists is_approved($master)]} {
      lappend failures "$master not on the approved list ($number)"
      continue
    }
    if {![regexp {^(BUF|TIEHI|TIELO)} $master]} {
      incr logic $number
    }
  } elseif {[string match fakeram* $master]} {
    incr macros $number
  }
}

set stream [open $report w]
puts $stream "input $input"
puts $stream "instances $instances"
puts $stream "logic_cells $logic"
puts $stream "macros $macros"
foreach line $failures {
  puts $stream "FAIL $line"
}
close $stream

puts "cells: $input: $instances instances, $logic logic cells without buffers and ties, $macros macros"
if {[llength $failures] > 0} {
  foreach line $failures {
    puts "FAIL $line"
  }
  exit 1
}
puts "cells: no banned instance"

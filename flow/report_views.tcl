#!/usr/bin/env tclsh
# Usage: tclsh flow/report_views.tcl MAX_LIBERTY MIN_LIBERTY SDC REPORT

lassign $argv max_liberty min_liberty sdc report
foreach path [list $max_liberty $min_liberty $sdc] {
  if {![file isfile $path]} {
    puts "report_views: missing $path"
    exit 1
  }
}

# OUTPUT LOADS FROM THE SDC
set loads {}
set stream [open $sdc r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_load\s+(?:-pin_load\s+)?([0-9.]+)\s+\[get_ports\s+\{?([^\]\}]*)\}?\]} $line -> load patterns]} {
    foreach pattern $patterns {
      lappend loads $pattern $load
    }
  }
}
close $stream

proc load_of {port} {
  global loads
  foreach {pattern load} $loads {
    if {[string match $pattern $port]} {
      return $load
    }
  }
  return 0.0
}

# Linear interpolation in a one-index table, held at its ends
proc lookup {indexes values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {$load <= [lindex $indexes 0]} {
    return [lindex $values 0]
  }
  for {set step 1} {$step < [llength $indexes]} {incr step} {
    set low [lindex $indexes [expr {$step - 1}]]
    set high [lindex $indexes $step]
    if {$load <= $high} {
      set share [expr {($load - $low) / ($high - $low)}]
      set first [lindex $values [expr {$step - 1}]]
      return [expr {$first + $share * ([lindex $values $step] - $first)}]
    }
  }
  return [lindex $values end]
}

proc numbers {text} {
  return [regsub -all {[",]} $text " "]
}

# ARCS OF EACH PIN
# Constraints are scalars, output delays tables over the output load. Setup,
# the late output table and the clock tree come from the max library, hold
# and the early output table from the min library, as a timer takes them.
set arcs {}
foreach side {max min} liberty [list $max_liberty $min_liberty] {
  set stream [open $liberty r]
  set pin ""
  set related ""
  set type ""
  set indexes {}
  set table ""
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set pin_load 0.0
      continue
    }
    if {[regexp {^\s*capacitance\s*:\s*([0-9.]+);} $line -> pin_load]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related --
      set type --
      continue
    }
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      continue
    }
    if {[regexp {timing_type\s*:\s*(\S+);} $line -> type]} {
      if {$type eq "rising_edge"} {
        set type [expr {$side eq "max" ? "rising_edge_late" : "rising_edge_early"}]
      } elseif {($type eq "hold_rising") != ($side eq "min")} {
        set type --
      }
      continue
    }
    if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
      set indexes {}
      if {$type eq "--"} {
        set table ""
      }
      continue
    }
    if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
      set table ""
      continue
    }
    if {$table ne "" && [regexp {index_1\((.*)\)} $line -> text]} {
      set indexes [numbers $text]
      continue
    }
    if {$table ne "" && [regexp {values\((.*)\)} $line -> text]} {
      set values [numbers $text]
      if {[string match cell_* $table]} {
        # A timer reads the table at the SDC's load plus the pin's own
        # capacitance.
        set value [lookup $indexes $values [expr {[load_of $pin] + $pin_load}]]
      } else {
        set value [lindex $values 0]
      }
      dict lappend arcs $pin [list $related $type $value]
      set table ""
    }
  }
  close $stream
}

# BY BUS
set groups {}
dict for {pin entries} $arcs {
  set bus $pin
  regexp {^(.*)\[[0-9]+\]$} $pin -> bus
  foreach entry $entries {
    lassign $entry related type value
    dict lappend groups [list $bus $related $type] $value
  }
}

set lines [list "report_views: $max_liberty and $min_liberty, output delays at the loads of $sdc, ps"]
lappend lines [format "%-16s %-9s %-20s %6s %9s %9s" port clock arc values min max]
foreach key [lsort [dict keys $groups]] {
  lassign $key bus related type
  set values [dict get $groups $key]
  lappend lines [format "%-16s %-9s %-20s %6d %9.1f %9.1f" $bus $related $type [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

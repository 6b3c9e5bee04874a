# Insertion delay and skew of each clock at SS, against the specification's
# limits, from the latest arrival of the rising edge at every register and
# macro clock pin.
# Usage: CHECK_INPUT=<odb> CHECK_REPORT=<file> [CHECK_SPEF=<spef>] [INSERTION_LIMIT_PS=350] [SKEW_LIMIT_PS=80] openroad -exit check_clock_tree.tcl
# With CHECK_SPEF the wires are the extraction's, else placement estimates.

set input $::env(CHECK_INPUT)
set report $::env(CHECK_REPORT)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach path [concat [list $input] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $path]} {
    puts "check_clock_tree: FAIL, $path is missing"
    exit 1
  }
}

# TIMING AT SS
# Arrivals count from the clock port, so they include the port's driving
# cell and the constraints' 5% late derate.
source $::env(FLOW_DIR)/common.tcl
read_db $input
read_timing_views SS
set_parasitics
set ::clock_tree_built 1
read_mode func
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted wires from $spef"
} else {
  estimate_parasitics -placement
  set wires "placement estimates of the wires"
}

# MACRO CLOCK PINS
# The SRAM views have no register group, so all_registers leaves them out.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"]
  }
}

# ARRIVALS
set lines [list "check_clock_tree: $input at SS, $wires"]
set status PASS
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin $macro_pins {
    if {$name in [get_name [get_property $pin clocks]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set sinks [dict values $sinks]
  if {[llength $sinks] == 0} {
    lappend lines "$name: no register clock pins"
    set status FAIL
    continue
  }
  set latest -1e9
  set earliest 1e9
  set missing 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      incr missing
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$missing > 0 || $latest < $earliest} {
    lappend lines "$name: $missing of [llength $sinks] clock pins have no arrival"
    set status FAIL
    continue
  }
  set skew [expr {$latest - $earliest}]
  lappend lines [format "%s: %d clock pins, insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $name [llength $sinks] $latest $insertion_limit $skew $skew_limit]
  lappend lines "  latest  $latest_pin"
  lappend lines [format "  earliest %s at %.1f ps" $earliest_pin $earliest]
  if {$latest > $insertion_limit} {
    lappend lines "  FAIL $name insertion over the limit"
    set status FAIL
  }
  if {$skew > $skew_limit} {
    lappend lines "  FAIL $name skew over the limit"
    set status FAIL
  }
}

# VERDICT
lappend lines "check_clock_tree: $status"
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$status ne "PASS"} {
  exit 1
}

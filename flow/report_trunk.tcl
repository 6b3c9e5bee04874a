# Clock trunk figures of a routed database on an extraction: for each
# trunk net its rule, total and wire capacitance, the driver's delay, the
# wire's delay to its latest load and the slowest edge at a load, in func at
# one corner. TRUNK_DB, TRUNK_SPEF, TRUNK_CORNER (SS or FF), TRUNK_REPORT.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl

# INPUTS
foreach name {TRUNK_DB TRUNK_SPEF TRUNK_CORNER TRUNK_REPORT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 701 "report_trunk: $name is not set"
  }
}
foreach path [list $::env(TRUNK_DB) $::env(TRUNK_SPEF)] {
  if {![file exists $path]} {
    utl::error FLW 702 "report_trunk: no file $path"
  }
}
read_db $::env(TRUNK_DB)
read_timing_views $::env(TRUNK_CORNER)
read_spef $::env(TRUNK_SPEF)
set ::clock_tree_built 1
read_mode func

# One pin's worst value of a property over both edges
proc worst {pin property} {
  set values {}
  foreach rf {rise fall} {
    set value [get_property $pin ${property}_max_$rf]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      utl::error FLW 703 "report_trunk: [get_full_name $pin] has no $property"
    }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

# Capacitance of a net from report_net: total and wire
proc net_caps {name} {
  set text [sta::redirect_string_begin]
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high]
      || ![regexp {Wire capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]} {
    utl::error FLW 704 "report_trunk: report_net $name gave no capacitance: $text"
  }
  foreach side {pin wire} {
    set high ${side}_high
    set low ${side}_low
    if {[set $high] eq ""} {
      set $high [set $low]
    }
  }
  return [list [expr {$pin_high + $wire_high}] $wire_high]
}

# FIGURES
set block [ord::get_db_block]
set nets [clock_trunk_nets $block {clk ring_clk}]
if {[llength $nets] == 0} {
  utl::error FLW 705 "report_trunk: no trunk nets"
}
set stream [open $::env(TRUNK_REPORT) w]
puts $stream "# Clock trunk on [file tail $::env(TRUNK_DB)] and [file tail $::env(TRUNK_SPEF)] at $::env(TRUNK_CORNER), func"
puts $stream [join {net rule cap_ff wire_cap_ff driver_ps wire_ps slew_ps} \t]
set totals {cap 0.0 wire 0.0}
set worst_wire 0.0
set worst_slew 0.0
set ruled 0
foreach net $nets {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  if {$rule ne "NULL"} {
    incr ruled
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_pin [sta::get_port_pin [get_ports $name]]
    set driver_delay 0.0
  } else {
    set inst [$driver getInst]
    set driver_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set input_pin [get_pins [$inst getName]/A]
    set driver_delay [expr {[worst $driver_pin arrival] - [worst $input_pin arrival]}]
  }
  set start [worst $driver_pin arrival]
  set wire_delay 0.0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set wire_delay [expr {max($wire_delay, [worst $pin arrival] - $start)}]
    set slew [expr {max($slew, [worst $pin slew])}]
  }
  lassign [net_caps $name] cap wire_cap
  dict set totals cap [expr {[dict get $totals cap] + $cap}]
  dict set totals wire [expr {[dict get $totals wire] + $wire_cap}]
  set worst_wire [expr {max($worst_wire, $wire_delay)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  puts $stream [join [list $name $rule_name [format %.2f $cap] [format %.2f $wire_cap] \
    [format %.1f $driver_delay] [format %.1f $wire_delay] [format %.1f $slew]] \t]
}
set summary [format "report_trunk: %d trunk nets, %d with a rule; %.1f fF in all, %.1f fF of wire; worst wire delay %.1f ps, slowest edge %.1f ps at %s" \
  [llength $nets] $ruled [dict get $totals cap] [dict get $totals wire] $worst_wire $worst_slew $::env(TRUNK_CORNER)]
puts $stream "# $summary"
close $stream
puts $summary

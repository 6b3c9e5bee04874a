# REGISTER CLOCK TRIM
# Sourced by the leakage stage, on the extraction, before the macro clock
# trim. The tree stage balances clk on placement estimates, and the route
# can still make a branch late: in run full-14 the tree's estimate ended at
# 346.5 ps and the extraction read 385.4 ps at SS, against the
# specification's insertion limit of 350 ps and skew limit of 80 ps. In run
# full-15, whose tree stage cut the long clock wires with repeaters, the
# global route's estimate still read 374.1 ps. A change of flavour keeps
# the wires, so the extraction still holds after it:
# - while a register of clk arrives after trim_target ps, the tree cell
#   (buffer or clock gate) nearest to each such register that is not yet
#   SLVT takes the next faster flavour (RVT to LVT, LVT to SLVT);
# - a register clock pin of either clock whose slew at SS exceeds
#   trim_slew ps gets its driver one flavour faster the same way, since
#   sign-off allows 60 ps of clock slew at TT (run full-14 read 68.0 ps
#   behind an RVT leaf buffer whose estimate at the tree was 59.2 ps at SS);
# - a swap that pulls any register of the cell's branch earlier than the
#   earliest register of its clock is undone, and the cell is left alone,
#   so that the skew can only shrink.
# Hold and setup that the swaps move are repaired by the steps after this
# one and by the ECO round.

set trim_target [expr {[info exists ::env(CLOCK_TRIM_TARGET)] ? $::env(CLOCK_TRIM_TARGET) : 340.0}]
set trim_slew [expr {[info exists ::env(CLOCK_TRIM_SLEW)] ? $::env(CLOCK_TRIM_SLEW) : 60.0}]
set trim_rounds 30
set register_trim_block [ord::get_db_block]

proc register_trim_is_macro {pin} {
  return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Register clock pins of a clock, macros left out, with their arrivals
proc register_trim_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[register_trim_is_macro $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# The tree cell that drives a net, or nothing
proc register_trim_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc register_trim_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc register_trim_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Register clock pins below a tree cell, through buffers and gates
proc register_trim_sinks {inst} {
  set sinks {}
  set pending [list [[$inst findITerm [register_trim_output $inst]] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq [register_trim_input $load]} {
        lappend pending [[$load findITerm [register_trim_output $load]] getNet]
      } elseif {![$master isBlock]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# The next faster flavour of a tree cell's master, or nothing
proc register_trim_faster {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return ""
  }
  switch $flavour {
    R { return ${stem}L }
    L { return ${stem}SL }
  }
  return ""
}

# Makes a cell one flavour faster unless a register below it then arrives
# before earliest. Returns 1 if the swap stands.
proc register_trim_swap {inst earliest} {
  set faster [register_trim_faster $inst]
  if {$faster eq ""} {
    return 0
  }
  set old [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$faster] 0]
  foreach sink [register_trim_sinks $inst] {
    set arrival [get_property [get_pins $sink] arrival_min_rise]
    if {[string is double -strict $arrival] && $arrival < $earliest} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$old] 0]
      return 0
    }
  }
  return 1
}

set register_trim_swaps 0
set register_trim_held [dict create]
set arrivals [register_trim_arrivals clk]
set trim_earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set trim_start [tcl::mathfunc::max {*}[dict values $arrivals]]
# The earliest is taken on the early arrival, as the undo test reads it.
set trim_earliest_min 1e9
foreach pin [dict keys $arrivals] {
  set trim_earliest_min [expr {min($trim_earliest_min, [get_property [get_pins $pin] arrival_min_rise])}]
}
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set late {}
  dict for {pin arrival} $arrivals {
    if {$arrival > $trim_target} {
      lappend late $pin
    }
  }
  puts [format "register_clock_trim: round %d, clk from %.1f to %.1f ps, %d registers after %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [llength $late] $trim_target]
  if {[llength $late] == 0} {
    break
  }
  # The nearest cell above each late register that can still be made faster
  set cells [dict create]
  foreach pin $late {
    set inst [$register_trim_block findInst [join [lrange [split $pin /] 0 end-1] /]]
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    while {1} {
      set driver [register_trim_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[register_trim_faster $driver] ne "" && ![dict exists $register_trim_held [$driver getName]]} {
        dict set cells [$driver getName] $driver
        break
      }
      set net [[$driver findITerm [register_trim_input $driver]] getNet]
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  set changed 0
  dict for {name inst} $cells {
    if {[register_trim_swap $inst $trim_earliest_min]} {
      incr register_trim_swaps
      incr changed
    } else {
      dict set register_trim_held $name 1
    }
  }
  set arrivals [register_trim_arrivals clk]
}
puts [format "register_clock_trim: clk latest %.1f ps before, %.1f ps after" $trim_start [tcl::mathfunc::max {*}[dict values $arrivals]]]

# CLOCK SLEW
set slew_swaps 0
foreach clock {clk ring_clk} {
  set clock_earliest 1e9
  set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
  foreach pin $pins {
    set clock_earliest [expr {min($clock_earliest, [get_property $pin arrival_min_rise])}]
  }
  foreach pin $pins {
    if {[register_trim_is_macro $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $trim_slew} {
      continue
    }
    set driver [register_trim_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [register_trim_swap $driver $clock_earliest]} {
      incr slew_swaps
    }
  }
}
puts "register_clock_trim: $register_trim_swaps tree cells made faster for insertion, $slew_swaps for clock slew"
incr register_trim_swaps $slew_swaps

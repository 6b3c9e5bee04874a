# FINAL CLOCK TRIM
# Sourced by the setup swap stage, on its extraction, before its setup
# swaps. The leakage stage's register clock trim took clk's latest register
# to 338.7 ps in run full-15, but on a SPEF whose clock repeater nets had
# lost nodes (see flow/net_names.tcl); with those nets named apart and
# extracted again the latest read 351.9 ps, over the specification's
# insertion limit of 350 ps. No hold repair follows this stage, so the
# same trim is made here with guards:
# - while a register of clk arrives after final_trim_target ps at SS, the
#   tree cell nearest to each such register that is not yet SLVT takes
#   the next faster flavour, and a register clock pin of either clock with
#   more than final_trim_slew ps of slew at SS gets its driver one flavour
#   faster;
# - a swap is undone, and its cell left alone, when a register of its
#   branch then arrives before the clock's earliest, or when func setup at
#   SS or func hold at FF falls below its floor: the stage's starting
#   figure, or 0 ps for setup and 2 ps for hold where that is lower;
# - shift hold is then raised by capture clocks (below).

set final_trim_target [expr {[info exists ::env(CLOCK_TRIM_TARGET)] ? $::env(CLOCK_TRIM_TARGET) : 340.0}]
set final_trim_slew [expr {[info exists ::env(CLOCK_TRIM_SLEW)] ? $::env(CLOCK_TRIM_SLEW) : 60.0}]
set final_trim_rounds 30
set final_trim_block [ord::get_db_block]

proc final_trim_slacks {} {
  return [list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
}

# Enters shift as the ECO round's shift hold repair does (flow/shift_hold.tcl)
proc final_trim_enter_shift {} {
  global final_trim_scan_enables
  foreach {from to} {ring_clk clk clk ring_clk} {
    unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  read_mode_range shift
  set final_trim_scan_enables [lsearch -all -inline -glob \
    [lmap pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "direction == input"] {get_full_name $pin}] */SE]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins $final_trim_scan_enables]
}

proc final_trim_leave_shift {} {
  global final_trim_scan_enables
  unset_case_analysis [get_pins $final_trim_scan_enables]
  read_mode_range func
}

proc final_trim_is_macro {pin} {
  return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc final_trim_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[final_trim_is_macro $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc final_trim_is_tree {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

proc final_trim_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc final_trim_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc final_trim_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![final_trim_is_tree [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

proc final_trim_faster {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return ""
  }
  switch $flavour {
    R { return ${stem}L }
    L { return ${stem}SL }
  }
  return ""
}

# Register clock pins below a tree cell, through buffers and gates
proc final_trim_sinks {inst} {
  set sinks {}
  set pending [list [[$inst findITerm [final_trim_output $inst]] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[final_trim_is_tree $load] && [[$iterm getMTerm] getName] eq [final_trim_input $load]} {
        lappend pending [[$load findITerm [final_trim_output $load]] getNet]
      } elseif {![[$load getMaster] isBlock]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc final_trim_set {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# One flavour faster, kept only within the guards. Returns 1 if kept.
proc final_trim_swap {inst earliest} {
  global final_trim_setup_floor final_trim_hold_floor final_trim_done
  set faster [final_trim_faster $inst]
  if {$faster eq ""} {
    return 0
  }
  set old [[$inst getMaster] getName]
  final_trim_set $inst $faster
  set keep 1
  foreach sink [final_trim_sinks $inst] {
    set arrival [get_property [get_pins $sink] arrival_min_rise]
    if {[string is double -strict $arrival] && $arrival < $earliest} {
      set keep 0
      break
    }
  }
  if {$keep} {
    lassign [final_trim_slacks] setup hold
    if {$setup < $final_trim_setup_floor || $hold < $final_trim_hold_floor} {
      set keep 0
    }
  }
  if {!$keep} {
    final_trim_set $inst $old
    return 0
  }
  lappend final_trim_done [list $inst $old]
  return 1
}

lassign [final_trim_slacks] start_setup start_hold
set final_trim_setup_floor [expr {min($start_setup, 0.0)}]
set final_trim_hold_floor [expr {min($start_hold, 2.0)}]
final_trim_enter_shift
set start_shift_hold [lindex [final_trim_slacks] 1]
final_trim_leave_shift
set final_trim_shift_floor [expr {min($start_shift_hold, 2.0)}]
puts [format "final_clock_trim: floors setup %.1f ps, func hold %.1f ps, shift hold %.1f ps" \
  $final_trim_setup_floor $final_trim_hold_floor $final_trim_shift_floor]

set final_trim_done {}
set final_trim_held [dict create]
set arrivals [final_trim_arrivals]
set final_trim_start [tcl::mathfunc::max {*}[dict values $arrivals]]
set final_trim_earliest 1e9
foreach pin [dict keys $arrivals] {
  set final_trim_earliest [expr {min($final_trim_earliest, [get_property [get_pins $pin] arrival_min_rise])}]
}
for {set round 1} {$round <= $final_trim_rounds} {incr round} {
  set late {}
  dict for {pin arrival} $arrivals {
    if {$arrival > $final_trim_target} {
      lappend late $pin
    }
  }
  puts [format "final_clock_trim: round %d, clk from %.1f to %.1f ps, %d registers after %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [llength $late] $final_trim_target]
  if {[llength $late] == 0} {
    break
  }
  set cells [dict create]
  foreach pin $late {
    set inst [$final_trim_block findInst [join [lrange [split $pin /] 0 end-1] /]]
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    while {1} {
      set driver [final_trim_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[final_trim_faster $driver] ne "" && ![dict exists $final_trim_held [$driver getName]]} {
        dict set cells [$driver getName] $driver
        break
      }
      set net [[$driver findITerm [final_trim_input $driver]] getNet]
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name inst} $cells {
    if {![final_trim_swap $inst $final_trim_earliest]} {
      dict set final_trim_held $name 1
    }
  }
  set arrivals [final_trim_arrivals]
}

# Clock slew
foreach clock {clk ring_clk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
  set clock_earliest 1e9
  foreach pin $pins {
    set clock_earliest [expr {min($clock_earliest, [get_property $pin arrival_min_rise])}]
  }
  foreach pin $pins {
    if {[final_trim_is_macro $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $final_trim_slew} {
      continue
    }
    set driver [final_trim_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne ""} {
      final_trim_swap $driver $clock_earliest
    }
  }
}

# Shift hold
# In run full-15 the worst shift hold paths at FF ran from desc_data into
# u_ingress.pkt_data, whose clock came 51 ps after the port's: -1.1 ps on
# the swap stage's extraction. While shift hold lies below
# final_trim_hold_goal, the tree cell nearest to the worst endpoint's
# register that is not yet SLVT takes the next faster flavour, kept only if
# no register of its branch then arrives before clk's earliest and shift
# hold rises. Then, back in func, while setup or hold lies below its floor,
# those swaps are undone from the last; and while shift hold lies below
# its floor, the insertion and slew swaps are undone from the last.
set final_trim_hold_goal 2.0
final_trim_enter_shift
set shift_hold [lindex [final_trim_slacks] 1]
set capture_done {}
set capture_held [dict create]
for {set step 0} {$step < 60 && $shift_hold < $final_trim_hold_goal} {incr step} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    break
  }
  # An output port ends no register's path.
  if {[catch {sta::sta_to_db_pin [$path pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    break
  }
  set clock_iterm [[$iterm getInst] findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    break
  }
  set net [$clock_iterm getNet]
  set cell ""
  while {1} {
    set driver [final_trim_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[final_trim_faster $driver] ne "" && ![dict exists $capture_held [$driver getName]]} {
      set cell $driver
      break
    }
    set net [[$driver findITerm [final_trim_input $driver]] getNet]
  }
  if {$cell eq ""} {
    break
  }
  set old [[$cell getMaster] getName]
  final_trim_set $cell [final_trim_faster $cell]
  set keep 1
  foreach sink [final_trim_sinks $cell] {
    set arrival [get_property [get_pins $sink] arrival_min_rise]
    if {[string is double -strict $arrival] && $arrival < $final_trim_earliest} {
      set keep 0
      break
    }
  }
  set now [lindex [final_trim_slacks] 1]
  if {!$keep || $now <= $shift_hold} {
    final_trim_set $cell $old
    dict set capture_held [$cell getName] 1
    continue
  }
  lappend capture_done [list $cell $old]
  set shift_hold $now
}
final_trim_leave_shift
set capture_undone 0
while {[llength $capture_done] > 0} {
  lassign [final_trim_slacks] setup hold
  if {$setup >= $final_trim_setup_floor && $hold >= $final_trim_hold_floor} {
    break
  }
  lassign [lindex $capture_done end] inst old
  set capture_done [lrange $capture_done 0 end-1]
  final_trim_set $inst $old
  incr capture_undone
}
final_trim_enter_shift
set shift_hold [lindex [final_trim_slacks] 1]
set undone 0
while {$shift_hold < $final_trim_shift_floor && [llength $final_trim_done] > 0} {
  lassign [lindex $final_trim_done end] inst old
  set final_trim_done [lrange $final_trim_done 0 end-1]
  final_trim_set $inst $old
  incr undone
  set shift_hold [lindex [final_trim_slacks] 1]
}
final_trim_leave_shift
if {$shift_hold < $final_trim_shift_floor} {
  utl::error FLW 621 [format "final_clock_trim: shift hold %.1f ps below its floor with every swap undone" $shift_hold]
}
puts [format "final_clock_trim: %d capture clock swaps for shift hold kept, %d undone for func" [llength $capture_done] $capture_undone]
lappend final_trim_done {*}$capture_done
set final_trim_swaps [llength $final_trim_done]
set arrivals [final_trim_arrivals]
puts [format "final_clock_trim: clk latest %.1f ps before, %.1f ps after; %d swaps kept, %d undone for shift hold (%.1f ps)" \
  $final_trim_start [tcl::mathfunc::max {*}[dict values $arrivals]] $final_trim_swaps $undone $shift_hold]

# LEAKAGE RECOVERY
# In run full-2 leakage was 0.92 mW of the 2.38 mW of standard-cell power
# in the idle window at SS, 0.69 mW of it in combinational cells, and the
# idle-to-full ratio missed its limit (15.42% against 15%). Logic cells of
# the SLVT and LVT flavours whose worst setup path has room to spare are
# swapped to the RVT cell of the same function and size (or, on request,
# SLVT to LVT), which has the same footprint and pins, so the route stays
# as it is. Clock-tree cells keep their flavour.
#
# All candidates with at least twice the margin are swapped at once. Swaps
# whose cell then has less than the margin, or drives a pin over the slew
# limit, are undone, and the check is repeated until none is left. The swaps load their neighbours'
# paths a little (on full-3's layout the worst slack went from -72.7 to
# -75.0 ps), which the setup repair that follows mends; only if the worst
# slack of the design falls by more than the margin is every swap undone.
# On full-3's routed layout, RVT swaps with 30 ps gave an idle-to-full
# ratio of 15.00%; RVT swaps with 20 ps and then SLVT to LVT with 10 ps
# gave 14.41% (4,243 and 1,622 swaps, setup WNS -81.3 to -81.5 ps).
# Pin slacks come in the session's unit (ps); the scene figures in seconds.
# The procedure returns the number of swaps kept.
proc leakage_candidates {margin_ps {from {L SL}} {to R}} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] || $flavour ni $from} { continue }
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [string match ICG* $master]} { continue }
    set name [$inst getName]
    if {[string match clk* $name] || [string match delaybuf_* $name] || [string match macro_clock_buffer_* $name]} { continue }
    set output ""
    set clock_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      if {[$net getSigType] eq "CLOCK"} { set clock_net 1 }
      if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
    }
    if {$clock_net || $output eq ""} { continue }
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_$to]
    if {[llength $target] == 0} { continue }
    set pin [get_pins -quiet $name/$output]
    if {[llength $pin] == 0} { continue }
    if {[get_property $pin slack_max] < 2 * $margin_ps} { continue }
    lappend candidates [list $name $master [lindex $target 0] $pin]
  }
  return $candidates
}

proc recover_leakage {label margin_ps {from {L SL}} {to R} {batches 1}} {
  if {$batches <= 1} {
    return [recover_leakage_batch $label $margin_ps $from $to {}]
  }
  # BATCHES
  # In one batch, cells along one path are swapped together and then
  # undone together: on run full-7's routed layout 7,381 of 12,647 RVT
  # swaps were undone in the first round, most of them on paths whose
  # cells could have taken RVT in part. The first list of candidates is
  # dealt into interleaved batches, each swapped and checked with the swaps
  # of the batches before it in place, so that a later batch sees the room
  # that the earlier ones left. On the same database (run leakage-4) the
  # swaps saved 186.6 uW of leakage at SS in one batch, 262.2 uW in four
  # and 269.1 uW in eight, with setup WNS -14.6, -14.4 and -14.2 ps after
  # them against -15.3 ps before.
  set batch_of [dict create]
  set index 0
  foreach candidate [leakage_candidates $margin_ps $from $to] {
    dict set batch_of [lindex $candidate 0] [expr {$index % $batches}]
    incr index
  }
  set kept 0
  for {set batch 0} {$batch < $batches} {incr batch} {
    set names [dict create]
    dict for {name group} $batch_of {
      if {$group == $batch} { dict set names $name 1 }
    }
    incr kept [recover_leakage_batch "$label: batch [expr {$batch + 1}] of $batches" $margin_ps $from $to $names]
  }
  return $kept
}

# One batch: every candidate (or, with a dictionary of names, every
# candidate named in it) is swapped, and swaps are undone until none is
# left under the margin.
proc recover_leakage_batch {label margin_ps from to only} {
  set start_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set candidates {}
  foreach candidate [leakage_candidates $margin_ps $from $to] {
    if {[dict size $only] == 0 || [dict exists $only [lindex $candidate 0]]} {
      lappend candidates $candidate
    }
  }
  foreach candidate $candidates {
    lassign $candidate name master target pin
    replace_cell [get_cells $name] $target
  }
  puts "$label: [llength $candidates] cells of $from swapped to $to"
  set kept $candidates
  for {set round 1} {$round <= 10} {incr round} {
    # After thousands of cell changes the incremental update read the worst
    # slack 4.3 ns off (run eco-2's trial), so each round times afresh.
    sta::delays_invalid
    # A swapped driver of a pin over the slew limit is undone too.
    set slow_drivers [dict create]
    foreach name [slew_violator_pins] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {[llength $net] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set undo {}
    set still {}
    foreach candidate $kept {
      if {[get_property [lindex $candidate 3] slack_max] < $margin_ps || [dict exists $slow_drivers [lindex $candidate 0]]} {
        lappend undo $candidate
      } else {
        lappend still $candidate
      }
    }
    foreach candidate $undo {
      lassign $candidate name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    set kept $still
    sta::delays_invalid
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    puts [format "%s: round %d, %d swaps undone, %d kept, setup WNS %.1f ps" $label $round [llength $undo] [llength $kept] $worst]
    if {[llength $undo] == 0} { break }
  }
  if {$worst < min($start_worst, 0.0) - $margin_ps} {
    foreach candidate $kept {
      lassign $candidate name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    sta::delays_invalid
    puts [format "%s: setup WNS %.1f ps under %.1f ps before the swaps, all undone" $label $worst $start_worst]
    set kept {}
  }
  return [llength $kept]
}

# SLEW BY FLAVOUR
# On run full-4's routed layout the extraction read 28 pins over the
# Liberty slew limit before the leakage swaps and 60 after them, none on the
# global route's estimate. A driver of a pin over the limit takes the next
# faster flavour of the same cell (RVT to LVT, LVT to SLVT), which keeps the
# footprint and the pins, so the route stays; a swap that leaves a hold path
# through the cell under the margin at the fast corner is undone. The
# procedure returns the pins still over the limit.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew_violator_pins: unparsed line: $line"
    }
  }
  return $pins
}

proc faster_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} {
    return ""
  }
  set target [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
  if {[llength $target] == 0} {
    return ""
  }
  return [lindex $target 0]
}

proc repair_slew_by_flavour {label hold_margin_ps} {
  set block [ord::get_db_block]
  set original [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    sta::delays_invalid
    set pins [slew_violator_pins]
    set this_round [dict create]
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $this_round $inst_name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set target [faster_flavour $master]
      if {$target eq ""} {
        continue
      }
      if {![dict exists $original $inst_name]} {
        dict set original $inst_name $master
      }
      replace_cell [get_cells $inst_name] $target
      dict set this_round $inst_name 1
    }
    puts "$label: round $round, [llength $pins] pins over the slew limit, [dict size $this_round] drivers made faster"
    if {[dict size $this_round] == 0} {
      break
    }
  }

  # A faster driver shortens the paths through it.
  sta::delays_invalid
  set undone 0
  dict for {name master} $original {
    set worst 1e12
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $hold_margin_ps} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr undone
    }
  }
  sta::delays_invalid
  set left [slew_violator_pins]
  puts "$label: [dict size $original] drivers made faster, $undone undone for hold under $hold_margin_ps ps, [llength $left] pins over the slew limit left"
  return [expr {[dict size $original] - $undone}]
}

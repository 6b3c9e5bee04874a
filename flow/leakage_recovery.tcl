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
# whose cell then has less than the margin are undone, and the check is
# repeated until none is left under it. The swaps load their neighbours'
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

proc recover_leakage {label margin_ps {from {L SL}} {to R}} {
  set start_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set candidates [leakage_candidates $margin_ps $from $to]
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
    set undo {}
    set still {}
    foreach candidate $kept {
      if {[get_property [lindex $candidate 3] slack_max] < $margin_ps} {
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

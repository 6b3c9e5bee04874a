# CLOCK BALANCE AT THE GATES
# Sourced by the clock-tree stage once the tree is built, the macros hung and
# the clocks propagated. The builder balances the gated branches by its own
# delay model and pads the free tree with delay buffers to match; on the
# timer's estimate its padding overshot by up to 60 ps, so that a padded
# branch was the latest of the tree (run cts-5), and in run cts-6 the
# latest register sat behind four delay buffers (112 ps) that early
# branches shared. Here the delay buffers with one load are first made
# smaller, and the branches are then judged on the timer's arrivals: each
# branch is a clock gate, a free register group's buffer or a macro's
# buffer with the registers below it. Each round makes one kind of change
# and the next round judges it:
# - every delay buffer above a late branch whose branches all start at least
#   25 ps after the earliest is taken out;
# - else the latest branch is hung one level higher (first 40 rounds);
# - else each early branch with room for it gets its buffers below the gate
#   in RVT;
# - else each branch whose earliest register lies more than the window
#   below the latest gets an LVT buffer in front of it;
# until nothing changes or 70 rounds have passed.

set balance_window [expr {[info exists ::env(CLOCK_WINDOW_PS)] ? $::env(CLOCK_WINDOW_PS) : 60.0}]
set balance_block [ord::get_db_block]
set balance_reach [expr {[info exists ::env(CLOCK_HOIST_REACH)] ? $::env(CLOCK_HOIST_REACH) : 30.0}]

# Register and macro clock pins below a net, through buffers only
proc balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[balance_sinks [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Branch roots: every gate, group buffer and macro buffer, with its input pin
proc balance_branches {} {
  global balance_block
  set branches {}
  foreach inst [$balance_block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master]} {
      lappend branches [list $name CLK GCLK]
    } elseif {[regexp {^(clock_group_buffer_|macro_clock_buffer_)} $name]} {
      lappend branches [list $name A Y]
    }
  }
  return $branches
}

proc balance_arrivals {branch} {
  global balance_block
  lassign $branch name input output
  set net [[[$balance_block findInst $name] findITerm $output] getNet]
  set arrivals {}
  foreach pin [balance_sinks $net] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Branch roots below a net, through the tree's buffers
proc balance_roots_below {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(clock_group_buffer_|macro_clock_buffer_)} $name]} {
      lappend roots $name
    } elseif {[string match BUF* $master]} {
      lappend roots {*}[balance_roots_below [[$inst findITerm Y] getNet]]
    }
  }
  return $roots
}

# The nearest delay buffer above a branch whose branches below all start
# late enough to lose it, or none
proc balance_own_delay {branch lows earliest} {
  global balance_block
  lassign $branch name input
  set iterm [[$balance_block findInst $name] findITerm $input]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    if {[string match delaybuf_* [$inst getName]]} {
      set fits 1
      foreach root [balance_roots_below [[$inst findITerm Y] getNet]] {
        if {![dict exists $lows $root] || [dict get $lows $root] - 25.0 < $earliest} {
          set fits 0
        }
      }
      if {$fits} {
        return $inst
      }
    }
    set iterm [$inst findITerm A]
  }
}

# Hangs a branch from the net above its feeding buffer; a buffer left
# without loads goes. Returns whether the branch moved.
proc balance_hoist {branch} {
  global balance_block balance_reach
  lassign $branch name input
  set inst [$balance_block findInst $name]
  set iterm [$inst findITerm $input]
  set feed [$iterm getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  if {![regexp {^(clkbuf_|delaybuf_)} [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
    return 0
  }
  set upper [[$buffer findITerm A] getNet]
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver eq "NULL"} {
    return 0
  }
  lassign [$inst getLocation] x y
  lassign [[$upper_driver getInst] getLocation] upper_x upper_y
  set dbu [$balance_block getDbUnitsPerMicron]
  if {(abs($x - $upper_x) + abs($y - $upper_y)) / double($dbu) > $balance_reach} {
    return 0
  }
  $iterm disconnect
  $iterm connect $upper
  set loads 0
  foreach load [$feed getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
  }
  return 1
}

# Buffers below a net, through buffers only, each with its level
proc balance_subtree {net {level 1}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [list $inst $level] {*}[balance_subtree [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    }
  }
  return $buffers
}

proc balance_state {} {
  set state {}
  foreach branch [balance_branches] {
    set range [balance_arrivals $branch]
    if {$range ne ""} {
      lappend state [list $branch {*}$range]
    }
  }
  return $state
}

# DELAY BUFFERS
# The builder pads with BUFx16f, and in the idle window its 51 delay
# buffers drew 0.45 mW, a sixth of the standard cells' idle power (run
# cts-5). Each that drives a single load becomes a BUFx4, which delays about
# as much; the balance below works on the arrivals that follow.
set resized 0
foreach inst [$balance_block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 1} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
    incr resized
  }
}
puts "clock_balance: $resized delay buffers with one load made BUFx4"

set removed 0
set added 0
set hoisted 0
set made_rvt 0
set balance_rvt [expr {[info exists ::env(CLOCK_RVT)] ? $::env(CLOCK_RVT) : 1}]
set balance_rvt_level 10.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# Hoists stop after hoist_rounds, since each adds load above and the late
# branches in trial hoist8 of run cts-6 were still moving after 60 rounds
# while the early ones waited.
set balance_hoist_rounds 40
for {set round 1} {$round <= 70} {incr round} {
  estimate_parasitics -placement
  set state [balance_state]
  set latest -1e9
  set earliest 1e9
  foreach entry $state {
    lassign $entry branch low high
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
  }
  puts [format "clock_balance: round %d, branches %d, earliest %.1f ps, latest %.1f ps" $round [llength $state] $earliest $latest]

  # Late branches lose a delay buffer above them.
  set lows [dict create]
  foreach entry $state {
    lassign $entry branch low high
    dict set lows [lindex $branch 0] $low
  }
  set changed 0
  set delays {}
  foreach entry $state {
    lassign $entry branch low high
    if {$high < $latest - 10.0} {
      continue
    }
    set delay [balance_own_delay $branch $lows $earliest]
    if {$delay ne "" && [$delay getName] ni $delays} {
      lappend delays [$delay getName]
    }
  }
  foreach name $delays {
    set delay [$balance_block findInst $name]
    if {$delay eq "NULL"} {
      continue
    }
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    incr removed
    incr changed
  }
  if {$changed > 0} {
    continue
  }

  # A late branch whose delay buffers also serve early branches is hung one
  # level higher instead, from the net that feeds the buffer above it, when
  # that buffer lies within reach: the builder's levels above the gates
  # stand within a few um of the core's centre, so the move costs little
  # wire.
  foreach entry [lsort -real -decreasing -index 2 $state] {
    lassign $entry branch low high
    if {$high < $latest - 10.0 || $round > $balance_hoist_rounds} {
      break
    }
    if {[balance_hoist $branch]} {
      incr hoisted
      incr changed
      break
    }
  }
  if {$changed > 0} {
    continue
  }

  # Early branches below their gate in RVT: slower by about the amount
  # allowed for each level, and their leakage, which every gated buffer
  # draws in the idle window, falls to about a seventh of LVT's.
  if {$balance_rvt} {
    foreach entry $state {
      lassign $entry branch low high
      lassign $branch name input output
      set subtree [balance_subtree [[[$balance_block findInst $name] findITerm $output] getNet]]
      set swaps {}
      set levels 0
      foreach item $subtree {
        lassign $item buffer level
        set levels [expr {max($levels, $level)}]
        if {[string match *_ASAP7_75t_L [[$buffer getMaster] getName]]} {
          lappend swaps $buffer
        }
      }
      if {[llength $swaps] == 0 || $high + $balance_rvt_level * $levels > $latest - 5.0} {
        continue
      }
      foreach buffer $swaps {
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$buffer getMaster] getName]]
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$twin] 0]
        incr made_rvt
      }
      incr changed
    }
    if {$changed > 0} {
      continue
    }
  }

  # Early branches gain a buffer in front.
  foreach entry $state {
    lassign $entry branch low high
    # A branch whose own spread is wide keeps its place when a buffer
    # would make it the latest (trial hoist6 of run cts-6: 28 ps of
    # insertion in two rounds).
    if {$low >= $latest - $balance_window || $high > $latest - 30.0} {
      continue
    }
    lassign $branch name input
    set inst [$balance_block findInst $name]
    set iterm [$inst findITerm $input]
    set feed [$iterm getNet]
    set buffer [odb::dbInst_create $balance_block $buffer_master clock_balance_buffer_$added]
    set net [odb::dbNet_create $balance_block clock_balance_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
puts "clock_balance: $removed delay buffers taken out, $hoisted branches hung higher, $made_rvt buffers made RVT, $added buffers put in"

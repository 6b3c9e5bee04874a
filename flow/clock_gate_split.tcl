# CLOCK GATE SPLIT BY LOCATION
# Sourced by the clock-tree stage before the tree is built. Each stash
# entry's and each unit's registers follow the bit-sliced buses across the
# core, so one gate's branch spans up to 222 um, its subtree alone takes up
# to 255 ps at SS, and the builder holds every shorter branch back with delay
# buffers to match (run cts-5). A gate whose sinks span more than the limits
# below is cloned: its sinks are cut at the median along the side that
# exceeds its limit most, again until each part fits, and each part gets a
# gate of its own, placed at the sink nearest the part's centre, with the original gate's
# clock, enable and test enable. The clones pass the same clock as the
# original in every cycle, so the registers' function is unchanged.

set split_limit_x [expr {[info exists ::env(GATE_SPAN_X)] ? $::env(GATE_SPAN_X) : 100.0}]
set split_limit_y [expr {[info exists ::env(GATE_SPAN_Y)] ? $::env(GATE_SPAN_Y) : 60.0}]
set split_minimum 16
# A free group costs one buffer, so groups are cut down to fewer sinks: with
# the gates' minimum, one group of run cts-6 kept seven registers 110 um
# apart, 100.7 ps of clock slew at TT on the estimate.
set split_group_minimum [expr {[info exists ::env(GROUP_MINIMUM)] ? $::env(GROUP_MINIMUM) : 1}]
# Each gate or group buffer lies this share of the way from its part's
# anchor towards the core's centre, where the tree's root stands.
set split_pull [expr {[info exists ::env(GATE_PULL)] ? $::env(GATE_PULL) : 0.75}]

proc split_centre {iterm} {
  global split_dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $split_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $split_dbu}]]
}

# A cut through a macro that stands between sinks beside it: a branch with
# sinks on both sides would cross or go round the macro (run gr-6: a lookup
# part's subtree across two macros of the row read 425 ps of slew at its
# leaf buffers on the global route). Returns the two sides, or nothing.
proc split_at_macro {sinks} {
  global split_macro_boxes
  foreach box $split_macro_boxes {
    lassign $box x0 y0 x1 y1
    set before 0
    set after 0
    set under 0
    set over 0
    foreach sink $sinks {
      lassign [lindex $sink 1] x y
      if {$y > $y0 && $y < $y1} {
        if {$x < $x0} { incr before }
        if {$x > $x1} { incr after }
      }
      if {$x > $x0 && $x < $x1} {
        if {$y < $y0} { incr under }
        if {$y > $y1} { incr over }
      }
    }
    if {$before && $after} {
      set axis 0
      set cut [expr {($x0 + $x1) / 2.0}]
    } elseif {$under && $over} {
      set axis 1
      set cut [expr {($y0 + $y1) / 2.0}]
    } else {
      continue
    }
    set low {}
    set high {}
    foreach sink $sinks {
      if {[lindex $sink 1 $axis] < $cut} {
        lappend low $sink
      } else {
        lappend high $sink
      }
    }
    return [list $low $high]
  }
  return {}
}

# Parts of a sink list, each on one side of every macro and within the
# limits or too small to cut
proc split_parts {sinks {minimum {}}} {
  global split_limit_x split_limit_y split_minimum
  if {$minimum eq ""} {
    set minimum $split_minimum
  }
  if {![info exists ::env(GATE_MACRO_CUT)] || $::env(GATE_MACRO_CUT)} {
    set sides [split_at_macro $sinks]
    if {$sides ne ""} {
      return [concat [split_parts [lindex $sides 0] $minimum] [split_parts [lindex $sides 1] $minimum]]
    }
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set over_x [expr {$width / $split_limit_x}]
  set over_y [expr {$height / $split_limit_y}]
  if {($over_x <= 1.0 && $over_y <= 1.0) || [llength $sinks] < 2 * $minimum} {
    return [list $sinks]
  }
  set axis [expr {$over_x >= $over_y ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_parts [lrange $sorted 0 [expr {$half - 1}]] $minimum] \
    [split_parts [lrange $sorted $half end] $minimum]]
}

# The sink nearest a part's centre, where its gate or buffer goes: the
# centre itself can fall on a macro between two channels of sinks.
proc split_pulled {point} {
  global split_pull split_block split_dbu
  set core [$split_block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $split_dbu}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $split_dbu}]
  lassign $point x y
  return [list [expr {$x + $split_pull * ($centre_x - $x)}] [expr {$y + $split_pull * ($centre_y - $y)}]]
}

proc split_anchor {part} {
  set total_x 0.0
  set total_y 0.0
  foreach sink $part {
    lassign [lindex $sink 1] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
  }
  set centre_x [expr {$total_x / [llength $part]}]
  set centre_y [expr {$total_y / [llength $part]}]
  set best {}
  set best_distance 1e12
  foreach sink $part {
    lassign [lindex $sink 1] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return [split_pulled $best]
}

set split_block [ord::get_db_block]
set split_dbu [$split_block getDbUnitsPerMicron]
set split_macro_boxes {}
foreach inst [$split_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend split_macro_boxes [list [expr {[$box xMin] / double($split_dbu)}] \
      [expr {[$box yMin] / double($split_dbu)}] [expr {[$box xMax] / double($split_dbu)}] \
      [expr {[$box yMax] / double($split_dbu)}]]
  }
}
set split_gates 0
set split_clones 0
set split_gate_list {}
foreach inst [$split_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend split_gate_list $inst
  }
}
foreach gate $split_gate_list {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [split_centre $iterm]]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock_gate_split: [$gate getName] drives no sink"
  }
  set parts [split_parts $sinks]
  # Parts from west to east, then south to north, so that names repeat
  set keyed {}
  foreach part $parts {
    lappend keyed [list {*}[split_anchor $part] $part]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -real -index 0 $keyed]
  set index 0
  foreach entry $keyed {
    lassign $entry centre_x centre_y part
    if {$index == 0} {
      set part_gate $gate
    } else {
      set part_gate [odb::dbInst_create $split_block [$gate getMaster] "[$gate getName]_part$index"]
      foreach pin {CLK ENA SE} {
        [$part_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $split_block "[$gated_net getName]_part$index"]
      $part_net setSigType CLOCK
      [$part_gate findITerm GCLK] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      incr split_clones
    }
    $part_gate setLocation [expr {round($centre_x * $split_dbu)}] [expr {round($centre_y * $split_dbu)}]
    $part_gate setPlacementStatus PLACED
    incr index
  }
  if {[llength $parts] > 1} {
    incr split_gates
    puts "clock_gate_split: [$gate getName] [llength $sinks] sinks in [llength $parts] parts"
  }
}
puts "clock_gate_split: $split_gates of [llength $split_gate_list] gates split, $split_clones clones (limits $split_limit_x x $split_limit_y um)"

# GATE SIZE
# An ICGx2 drives its subtree's first buffer through up to 55 ps at an
# 87 ps slew (run cts-5); every gate and clone gets the stronger master.
set gate_master_name [expr {[info exists ::env(GATE_MASTER)] ? $::env(GATE_MASTER) : "ICGx4_ASAP7_75t_L"}]
set gate_master [[ord::get_db] findMaster $gate_master_name]
if {$gate_master eq "NULL"} {
  error "clock_gate_split: no master $gate_master_name"
}
set resized 0
foreach inst [$split_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $gate_master_name} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock_gate_split: $resized gates resized to $gate_master_name"

# PORT BUFFER
# The clock port's driver, a BUFx4 by the constraints, would otherwise drive
# the wire to the tree's root in the middle of the core: 52 ps at a 90 ps
# slew (run cts-5). An LVT buffer at the port takes that wire.
set split_port_net [[$split_block findBTerm clk] getNet]
set split_clock_net $split_port_net
if {![info exists ::env(CLOCK_PORT_BUFFER)] || $::env(CLOCK_PORT_BUFFER)} {
set port_box [[$split_block findBTerm clk] getBBox]
set port_buffer [odb::dbInst_create $split_block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_port_buffer]
set split_clock_net [odb::dbNet_create $split_block clock_port]
$split_clock_net setSigType CLOCK
foreach iterm [$split_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $split_clock_net
  }
}
[$port_buffer findITerm A] connect $split_port_net
[$port_buffer findITerm Y] connect $split_clock_net
set core_box [$split_block getCoreArea]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core_box yMin]
$port_buffer setPlacementStatus PLACED
}

# FREE REGISTER GROUPS
# The free-running registers (sweeper, slot phase, arbiter, synchronizers)
# hang on the clock port's net across the whole core. The builder gives
# them one sparse tree whose leaves span up to 70 um and arrive 108 ps apart
# (run cts-5). They are cut into parts by the same limits, and each part
# gets an LVT buffer at its sink nearest the centre, so that the builder treats every part
# like a gated branch.
set free_sinks {}
foreach iterm [$split_clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend free_sinks [list $iterm [split_centre $iterm]]
  }
}
set split_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach part [split_parts $free_sinks $split_group_minimum] {
  lassign [split_anchor $part] anchor_x anchor_y
  set buffer [odb::dbInst_create $split_block $split_buffer_master clock_group_buffer_$index]
  set group_net [odb::dbNet_create $split_block clock_group_$index]
  $group_net setSigType CLOCK
  [$buffer findITerm A] connect $split_clock_net
  [$buffer findITerm Y] connect $group_net
  foreach sink $part {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $group_net
  }
  $buffer setLocation [expr {round($anchor_x * $split_dbu)}] [expr {round($anchor_y * $split_dbu)}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "clock_gate_split: [llength $free_sinks] free registers in $index groups"

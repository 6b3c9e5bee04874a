source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_edges.tcl
source $::env(FLOW_DIR)/scan_repair.tcl
source $::env(FLOW_DIR)/net_names.tcl

# DATABASE AND CORNERS
# Repair must see hold at FF as well as setup at SS, so both corners are
# loaded.
read_db $out_dir/place_detail.odb
read_corners
set_parasitics
read_mode_range func
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells */DFFHQx4_*]
estimate_parasitics -placement
report_step "cts: start"

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a separate macro tree, which clocks them
# far from the flops that talk to them. Their clock pins are therefore taken
# off before the tree is built and hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $macro_clock_nets] macro clock pins taken off"

# CLOCK GATE SPLIT
source $::env(FLOW_DIR)/clock_gate_split.tcl
detailed_placement
estimate_parasitics -placement
report_step "cts: clock gates split"

# TREE
# LVT buffers from the approved list only. An RVT tree with one gate level
# comes to about 390 ps at SS, over the specification's insertion limit.
# Other flavours are barred while the tree is built, since its wire repair
# would otherwise reach for SLVT buffers. On the place-3 database clusters
# of 25 sinks within 40 um gave 409 ps of insertion and 113 ps of skew at
# the flops, 40 sinks 424 and 118, and the builder's own clustering 397 and
# 60, the best of those tried (run cts-2). The dummy loads are left out
# because they are RVT.
set other_flavours [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_SL */INV*_ASAP7_75t_R */INV*_ASAP7_75t_SL}]
set_dont_use $other_flavours
# The builder gives each clock root's nets a double-spacing rule, and with
# a root for every cloned gate that came to 330 nets, most of them starting
# at the core's centre. The first round of the detailed route then took
# 5 h 8 min of CPU for 34,026 violations on run gr-7's global route; on
# run gr-7b's, built without the rule, 1 h 2 min for 23,514 (run route-3).
# The tree's nets therefore get no non-default rule.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
report_step "cts: tree"

# LONG LEAVES
# A leaf net of the builder that spans more than leaf_span um gives its far
# registers a slow clock edge: 61.4 ps at TT on the estimate over 94 um of
# half perimeter in trial hoist2 of run cts-6, where the clocks item allows
# 60. Such a leaf is cut at the median along its longer side, and the far
# half gets a copy of the leaf buffer at its centre, fed from the same net,
# so that every register keeps the same number of levels. A half that still
# spans more than leaf_span um is cut again, since registers bunched at one
# end leave the other half long.
set leaf_span [expr {[info exists ::env(LEAF_SPAN)] ? $::env(LEAF_SPAN) : 80.0}]
set dbu [$block getDbUnitsPerMicron]

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc cut_leaf {block inst leaf_span dbu} {
  set net [[$inst findITerm Y] getNet]
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 4} {
    return {}
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double($dbu) <= $leaf_span} {
    return {}
  }
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  lassign [$inst getLocation] x y
  # The buffer keeps the half nearer to it.
  set first [lindex $near 0]
  set last [lindex $far end]
  if {abs([lindex $last $axis] - ($axis == 1 ? $x : $y)) < abs([lindex $first $axis] - ($axis == 1 ? $x : $y))} {
    lassign [list $far $near] near far
  }
  # A buffer cut twice keeps its name and net, so later copies are numbered.
  set suffix _far
  set number 1
  while {[$block findInst "[$inst getName]$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL"} {
    incr number
    set suffix _far$number
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
  set copy_net [odb::dbNet_create $block "[$net getName]$suffix"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set total_x 0
  set total_y 0
  foreach sink $far {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $copy_net
    incr total_x $sink_x
    incr total_y $sink_y
  }
  $copy setLocation [expr {$total_x / [llength $far]}] [expr {$total_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return $copy
}

set leaf_cuts 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set copy [cut_leaf $block $inst $leaf_span $dbu]
  if {$copy ne ""} {
    incr leaf_cuts
    lappend pending $inst $copy
  }
}
puts "cts: $leaf_cuts cuts of leaves over $leaf_span um"

# LEAF BUFFERS AT THEIR SINKS
# The builder can leave a leaf buffer outside its sinks' box: in run full-14
# clkbuf_2_0_0 of the victim_reverse gate stood 22 um right of its twelve
# registers, so that its leaf took 3.4 kohm of wire on M2 and M3 and read
# 68.0 ps of clock slew at TT after routing, where the clocks item allows
# 60 (the estimate at the tree had 59.2 ps at SS). A leaf buffer more than
# leaf_slack um outside its sinks' box moves to their centre.
set leaf_slack 5.0
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]] || [string match ICG* [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
      set leaf 0
      break
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lassign [$inst getLocation] x y
  set slack [expr {round($leaf_slack * $dbu)}]
  if {$x >= [lindex $xs 0] - $slack && $x <= [lindex $xs end] + $slack &&
      $y >= [lindex $ys 0] - $slack && $y <= [lindex $ys end] + $slack} {
    continue
  }
  set total_x 0
  set total_y 0
  foreach sx $xs sy $ys {
    incr total_x $sx
    incr total_y $sy
  }
  $inst setLocation [expr {$total_x / [llength $xs]}] [expr {$total_y / [llength $ys]}]
  incr leaf_moves
}
puts "cts: $leaf_moves leaf buffers moved to their sinks' centre"

# GATE DRIVERS
# A gate stands near the root and its output wire runs to its subtree's
# first buffer. An ICGx4 driving such a wire gave the latest branches of run
# gr-7b their slowest levels at SS on the extraction: 80 to 86 ps of slew at
# the gate's output, and 77 to 89 ps in the buffer after it. A gate whose
# output net spans more than gate_drive_span um of half perimeter gets an
# LVT BUFx16f beside it to drive the wire.
set gate_drive_span [expr {[info exists ::env(GATE_DRIVE_SPAN)] ? $::env(GATE_DRIVE_SPAN) : 30.0}]
set gate_drivers 0
if {$gate_drive_span > 0} {
  set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) <= $gate_drive_span} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set driver [odb::dbInst_create $block $driver_master "clkbuf_gate_driver_$gate_drivers"]
    set driver_net [odb::dbNet_create $block "clk_gate_driver_$gate_drivers"]
    $driver_net setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driver_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driver_net
    }
    lassign [$inst getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr gate_drivers
  }
}
puts "cts: $gate_drivers gates over $gate_drive_span um given a driver"

# REPEATERS ON LONG CLOCK WIRES
# A tree buffer with one load far away drives a long unrepeated wire. In run
# full-14 the gate drivers' wires ran 70 to 142 um, and the routed ones
# carried up to 1.6 times the resistance and 1.7 times the capacitance that
# the tree's estimate on M5 gives: after clkbuf_gate_driver_37 (110 um to
# its load) the extraction read 183 ps of slew at the load against 75 on
# the estimate, and the branch arrived 46 ps later than estimated, the
# latest of the tree (385.4 ps against the specification's 350). The global
# route's estimate read 388.3 ps there. Such a wire is cut into equal parts
# of at most repeat_span um of Manhattan length, with an LVT BUFx16f at each
# cut. A cut stands inside the pair's box, and so on a shortest route, off
# the macros and inside the core; a cut with no such place within a quarter
# of the length of its share is left out.
set repeat_span [expr {[info exists ::env(REPEAT_SPAN)] ? $::env(REPEAT_SPAN) : 80.0}]
set repeat_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]
set repeat_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend repeat_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc repeat_point_free {x y} {
  global repeat_blocks core dbu
  set margin [expr {5 * $dbu}]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $repeat_blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}
# A free point for the cut at share t of the way from (x0, y0) to (x1, y1),
# or none. Every point of the pair's box lies on a shortest route, so the
# points whose distance from the driver is the cut's are tried first, from
# the straight line outwards, then the same at distances up to a quarter of
# the length before and after the cut.
proc repeat_point {x0 y0 x1 y1 t} {
  global dbu
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set length [expr {$dx + $dy}]
  set step [expr {2 * $dbu}]
  set shifts {0}
  for {set shift $step} {$shift <= 0.25 * $length} {incr shift $step} {
    lappend shifts $shift [expr {-$shift}]
  }
  foreach shift $shifts {
    set along [expr {$t * $length + $shift}]
    set low [expr {max(0, $along - $dy)}]
    set high [expr {min($dx, $along)}]
    if {$low > $high} {
      continue
    }
    set centre [expr {min($high, max($low, $t * $dx))}]
    set offsets {0}
    for {set offset $step} {$offset <= $high - $low} {incr offset $step} {
      lappend offsets $offset [expr {-$offset}]
    }
    foreach offset $offsets {
      set u [expr {$centre + $offset}]
      if {$u < $low || $u > $high} {
        continue
      }
      set point [list [expr {round($x0 + $sx * $u)}] [expr {round($y0 + $sy * ($along - $u))}]]
      if {[repeat_point_free {*}$point]} {
        return $point
      }
    }
  }
  return {}
}
set repeaters 0
set repeat_skips 0
if {$repeat_span > 0} {
  set long_nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|delaybuf_|clock_group_buffer_)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length > $repeat_span} {
      lappend long_nets [list $inst [lindex $loads 0] $length]
    }
  }
  foreach item $long_nets {
    lassign $item inst load length
    set parts [expr {int(ceil($length / $repeat_span))}]
    lassign [$inst getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set points {}
    for {set part 1} {$part < $parts} {incr part} {
      set point [repeat_point $x0 $y0 $x1 $y1 [expr {double($part) / $parts}]]
      if {$point eq ""} {
        incr repeat_skips
      } else {
        lappend points $point
      }
    }
    # Each repeater takes the load from the one before.
    set net [[$inst findITerm Y] getNet]
    foreach point $points {
      set repeater [odb::dbInst_create $block $repeat_master "clock_repeater_$repeaters"]
      set repeater_net [odb::dbNet_create $block "clock_repeater_net_$repeaters"]
      $repeater_net setSigType CLOCK
      $load disconnect
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      $load connect $repeater_net
      $repeater setLocation {*}$point
      $repeater setPlacementStatus PLACED
      set net $repeater_net
      incr repeaters
    }
  }
}
puts "cts: $repeaters repeaters on clock wires over $repeat_span um, $repeat_skips cuts left out on macros"

# TRUNK IN SLVT
# Every register waits for the levels above the gates and groups: the port
# buffer, the builder's root tree and its delay buffers, 146 to 213 ps of
# the 350 allowed in trial drive30 of run cts-7. Those levels are a few
# dozen cells, so SLVT there costs little leakage, while the gated
# subtrees, which leak in the idle window, stay LVT. Delay buffers keep
# their flavour, since the balance below sizes and removes them.
set trunk_slvt [expr {[info exists ::env(TRUNK_SLVT)] ? $::env(TRUNK_SLVT) : 1}]
set trunk_swaps 0
if {$trunk_slvt} {
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [regexp {^(clock_group_buffer_|macro_clock_buffer_)} [$inst getName]]} {
        continue
      }
      if {![string match delaybuf_* [$inst getName]] && [string match *_ASAP7_75t_L $master]} {
        set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
        incr trunk_swaps
      }
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "cts: $trunk_swaps trunk buffers made SLVT"

# BUFFERS ON MACROS
# The builder puts a subtree's first buffer at the centre of its sinks, which
# can lie on a macro when the sinks sit in the channels on either side
# or above them at the core's edge (clkbuf_0_clock_group_6 in run cts-5,
# which legalization could not place). Such a buffer moves onto the nearest
# of its loads.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set own [$inst getBBox]
  set on_macro [expr {[$own xMin] < [$core xMin] || [$own yMin] < [$core yMin] ||
    [$own xMax] > [$core xMax] || [$own yMax] > [$core yMax]}]
  foreach box $macro_boxes {
    if {[$own xMin] < [$box xMax] && [$own xMax] > [$box xMin] && [$own yMin] < [$box yMax] && [$own yMax] > [$box yMin]} {
      set on_macro 1
    }
  }
  if {!$on_macro} {
    continue
  }
  set best {}
  set best_distance 1e18
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $load_x $load_y]
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $inst setLocation {*}$best
    incr moved
  }
}
puts "cts: $moved tree buffers moved off macros"

# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode_range func
estimate_parasitics -placement

# MACRO HOOKUP
# Each macro gets its own LVT buffer beside its clock pin, fed from a tree
# net of its own clock within reach, chosen so that the macro sees the clock
# a little before the mean flop arrival: the macros launch the lookup cycle,
# the longest path of the design. Only the builder's buffers are followed
# from the macro's original net, so the gating and the phase are kept, and
# no macro is fed from another macro's buffer. In the first tree (run cts-1)
# feeds up to 250 um long loaded the trunk and clocked two macros late.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match macro_clock_buffer_* [$inst getName]]} {
      continue
    }
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$total / $count}]
set macro_lead 20.0
set target [expr {$mean - $macro_lead}]
puts [format "cts: mean flop clock arrival %.1f ps, macro target %.1f ps" $mean $target]

# M5 per micron as the parasitics take it. The buffer's allowance covers its
# own delay and the load that its wire adds to the feeding buffer. Feeds
# longer than the reach are taken only where no net lies within it. The
# estimate missed by up to 115 ps on the 80 um feeds up to the row macros'
# clock pins (run cts-3), so each macro is placed twice: once by the
# estimate, then again with the target moved by the first placement's miss.
set wire_resistance 19.3e-3
set wire_capacitance 0.172
set buffer_delay 75.0
set reach 120.0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Tree nets of a macro's own clock with their arrival and distance
proc feed_candidates {net_name pin_x pin_y} {
  global block dbu wire_resistance wire_capacitance buffer_delay
  set candidates {}
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set length [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    set wire_delay [expr {$wire_resistance * $length * $wire_capacitance * $length / 2.0}]
    set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend candidates [list $net [expr {$arrival + $wire_delay + $buffer_delay}] $length]
  }
  return $candidates
}

# The candidate whose estimate comes nearest the target, within reach if any
proc pick_feed {candidates target} {
  global reach
  set best {}
  set best_error 1e12
  set near {}
  set near_error 1e12
  foreach candidate $candidates {
    lassign $candidate net estimate length
    set error [expr {abs($estimate - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
    if {$length <= $reach && $error < $near_error} {
      set near $candidate
      set near_error $error
    }
  }
  if {$near ne ""} {
    return $near
  }
  return $best
}

set index 0
set feeds [dict create]
dict for {name net_name} $macro_clock_nets {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_y [expr {[$box yMax] / double($dbu) - 2.0}]
  if {[$inst getOrient] eq "MY"} {
    set pin_x [expr {[$box xMax] / double($dbu) + 1.0}]
  } else {
    set pin_x [expr {[$box xMin] / double($dbu) - 1.0}]
  }
  set candidates [feed_candidates $net_name $pin_x $pin_y]
  set choice [pick_feed $candidates $target]
  if {$choice eq ""} {
    error "cts: no tree net of $net_name for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $choice 0]
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm clk] connect $macro_net
  dict set feeds $name [list $buffer $candidates [lindex $choice 1]]
  incr index
}
estimate_parasitics -placement

# Second placement with each macro's own miss taken off its target
dict for {name feed} $feeds {
  lassign $feed buffer candidates estimate
  set miss [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $estimate}]
  set choice [pick_feed $candidates [expr {$target - $miss}]]
  set input [$buffer findITerm A]
  if {[[$input getNet] getName] ne [[lindex $choice 0] getName]} {
    $input disconnect
    $input connect [lindex $choice 0]
  }
  puts [format "cts: %s first feed missed its estimate by %.1f ps" $name $miss]
}
estimate_parasitics -placement
foreach name [dict keys $macro_clock_nets] {
  set buffer [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  set feed [[[[$buffer getInst] findITerm A] getNet] getName]
  puts [format "cts: %s clock arrival %.1f ps, buffer %s at %s fed from %s" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [[$buffer getInst] getName] \
    [[$buffer getInst] getLocation] $feed]
}
unset_dont_use $other_flavours
report_step "cts: propagated clocks"

# BALANCE AT THE GATES
source $::env(FLOW_DIR)/clock_balance.tcl
estimate_parasitics -placement
report_step "cts: balanced"

# SCAN ORDER
source $::env(FLOW_DIR)/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement
report_step "cts: scan order"

# PORT BUFFERS
# Before repair, so that setup and hold repair see them. The ECO stage put
# them in after routing in run full-3 (25 ports).
source $::env(FLOW_DIR)/port_buffers.tcl
check_placement -verbose
puts "cts: [buffer_ports_at_logic port_buffer] port buffers"

# TRUNK RULE
# The trunk of each clock, from the port down to the clock gates and the
# macros' clock buffers, routes at twice the technology's spacing on the
# clock layers M4 to M7, which halves its coupling to its neighbours. The
# width stays at the minimum: the technology's width table allows only
# 0.024 um and then 0.12 um on M4 and M5 (0.032 and 0.16 um on M6 and M7),
# five times the track, and the extraction rules hold one width a layer,
# so that neither the router's estimate nor sign-off would see a wider
# wire's lower resistance. The leaves and everything below the gates keep
# the default rule (run route-3: the builder's rule on 330 root nets made
# the detailed route five times larger).
source $::env(FLOW_DIR)/clock_trunk.tcl
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *1}
set trunk_nets [clock_trunk_nets $block {clk ring_clk}]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: clock_trunk rule on [llength $trunk_nets] trunk nets"
report_clock_latency -clocks clk
report_worst_slack -min
write_db $out_dir/cts_tree.odb

# SETUP AND HOLD REPAIR
# Only the approved list is loaded, so every new or resized cell comes from
# it. The HB delay cells are fractional drive and banned, so hold is mended
# with plain buffers. Setup repair is bounded here and runs again on the
# global route.
set utilization_limit 60
report_corner_slacks "cts: before repair"
# The cloned gates' test-enable pins hang on the scan enable's buffered
# nets from the repair stage, which were sized for one gate each.
repair_design_scan func -slew_margin 10 -cap_margin 10 -max_utilization $utilization_limit
report_step "cts: electrical repair"
repair_timing -setup -setup_margin 10 -repair_tns 20 -max_passes 10 \
  -max_buffer_percent 5 -max_utilization $utilization_limit \
  -skip_buffer_removal
report_step "cts: setup repair"
repair_timing -hold -hold_margin 5 -max_utilization $utilization_limit
report_step "cts: hold repair"

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_step "cts: legal placement"
report_corner_slacks "cts"
report_check_types -max_slew -max_capacitance -violators
report_cell_usage
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $out_dir/cts.paths.rpt

# New buffers get their supplies from the grid's connection rules.
global_connect

# OpenSTA drops the SPEF nodes of a net named like an instance (STA-1652).
puts "cts: [name_nets_apart $block] nets named apart from instances"

save_stage cts

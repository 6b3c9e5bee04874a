source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_edges.tcl
source $::env(FLOW_DIR)/scan_repair.tcl

# INPUTS
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$out_dir/final/$design.odb"}]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$out_dir/final/$design.spef"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$out_dir/eco.odb"}]
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 5}]
set inputs [list $input $spef $::env(CONSTRAINTS_DIR)/$mode.sdc $::env(CONSTRAINTS_DIR)/shift.sdc \
  $::env(FLOW_DIR)/shift_hold.tcl $::env(FLOW_DIR)/leakage_recovery.tcl $::env(FLOW_DIR)/port_buffers.tcl \
  $lib_dir/dont_use.txt]
if {$edits ne ""} {
  lappend inputs $edits
}
foreach path $inputs {
  if {![file isfile $path]} {
    utl::error FLW 401 "eco: missing input $path"
  }
}
file delete -force $output
set drc_report [file rootname $output].drc.rpt
file delete -force $drc_report [file rootname $output].access.txt

# DATABASE, CORNERS AND PARASITICS
# Setup is repaired at SS and hold at FF. The extraction rules have a single
# corner, so one SPEF is read into both.
read_db $input
read_corners
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_mode_range $mode
set_routing_layers -signal M2-M7 -clock M4-M7

# Only the approved list is loaded, and its don't-use entries are barred too.
set stream [open $lib_dir/dont_use.txt r]
foreach pattern [split [string trim [read $stream]] "\n"] {
  set_dont_use [get_lib_cells */$pattern]
}
close $stream
report_step "eco: start"
report_corner_slacks "eco: start"

# STARTING STATE
# Fillers go first, so that new and resized cells find room. The placement
# check also sets up the legalizer, without which insert_buffer crashes.
remove_fillers
check_placement -verbose
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# GRID REMNANTS
# The grid stage clears stack shapes narrower than 0.3 um beside the macro
# pin edges, but a stack's M8-to-M9 via can be 1.0 um wide along the strap,
# and then stays alone under the strap with an M8 enclosure below the
# minimum area (M8.A.1, 42 markers in run full-2). Each via of the grid
# whose lower layer is M8, lower than 0.3 um and within 2.5 um of a pin edge
# goes; the M8 straps' own vias are 0.48 um high and stay.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2.5 * $dbu)}]
set low [expr {round(0.3 * $dbu)}]
set windows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr left } else { incr right }
  }
  lappend windows [list [expr {$left >= $right ? [$box xMin] : [$box xMax]}] [$box yMin] [$box yMax]]
}
set remnants 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape yMax] - [$shape yMin] >= $low} { continue }
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M8"} { continue }
      set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach window $windows {
        lassign $window edge y_min y_max
        if {$centre_y >= $y_min && $centre_y <= $y_max && abs($centre_x - $edge) <= $clearance} {
          odb::dbSBox_destroy $shape
          incr remnants
          break
        }
      }
    }
  }
}
puts "eco: $remnants lone M8-to-M9 grid vias removed beside macro pin edges"

# SLEW ON THE EXTRACTION
# repair_design judges each net on its own Steiner estimate of the wire. In
# run eco-5 it left net11098 as it was, 52.8 fF of extracted wire from a
# BUFx5 to three loads 80 um west of it, at 324.0 ps against the limit of
# 320 ps at SS, and sign-off's electrical check read 322.2 ps there after
# the round. After repair_design, every load pin still over the limit less
# the margin on the session's parasitics (the SPEF for the nets that the
# repair left alone) is found, and each such net gets one buffer halfway
# between its driver and the centre of those loads, which then drives them.
#
# Pins over the limit less a margin, as a dictionary from each net's name
# to its load pins. The limit of 320 ps is the Liberty's, and the SDC sets
# none; the tighter design limit is set for the report alone and lifted
# again (OpenSTA takes the smaller of the two).
proc eco_slew_nets {margin_pct} {
  set limit_ps [expr {320.0 * (1.0 - $margin_pct / 100.0)}]
  set_max_transition $limit_ps [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
  set expected [sta::max_slew_violation_count]
  set_max_transition 10000 [current_design]
  set nets [dict create]
  set parsed 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    incr parsed
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] $pin
  }
  if {$parsed != $expected} {
    utl::error FLW 407 "eco: $parsed pins read from the slew report, where the timer counts $expected"
  }
  return $nets
}

# One buffer for the listed loads of each net, halfway between the net's
# driver and the loads' centre, so that each half of the wire is short.
# Returns the number of buffers.
proc eco_slew_buffers {nets cell {prefix eco_slew}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {name pins} $nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      puts "eco: $name has no cell driver or meets a port, left to sign-off"
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    set x [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]
    insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell [lindex [get_lib_cells */$cell] 0] \
      -location [list $x $y] -buffer_name ${prefix}_buffer_$added -net_name ${prefix}_net_$added
    puts [format "eco: %s: a %s at (%.1f, %.1f) um drives %d loads" $name $cell $x $y $count]
    incr added
  }
  return $added
}

# Nets of the paths that miss setup whose wire takes more than limit_ps
# from the driver to a load on the path, as a dictionary from each net's
# name to those loads
proc slow_wires {limit_ps} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"
          && [get_property [lindex $previous 0] direction] eq "output"
          && $arrival - [lindex $previous 1] > $limit_ps} {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $nets $name] || [lsearch -exact [dict get $nets $name] $pin] < 0} {
          dict lappend nets $name $pin
          puts [format "eco: %s: %.1f ps of wire to %s" $name [expr {$arrival - [lindex $previous 1]}] [get_full_name $pin]]
        }
      }
      set previous [list $pin $arrival]
    }
  }
  return $nets
}

# EDITS OR REPAIR
# The SPEF stays on untouched nets, and nets that the edits or the repair
# change are estimated by Steiner tree. Estimates from the incremental global
# route stopped with RSZ-0074 where the database held no global route.
global_route -start_incremental
est::set_parasitics_src placement
if {$edits ne ""} {
  source $edits
  report_step "eco: edits from $edits"
} else {
  # The closing round on the extracted layout: the ports are buffered at the
  # clock-tree stage and leakage and slew by flavour are the leakage stage's
  # (run full-4), so this round mends only what the extraction still shows:
  # slew and load, setup at SS and hold at FF, in func and in shift, each
  # with a small margin, so that few cells change and the detailed route
  # stays local. Run eco-3's round of 1,051 cells reworked the whole die.
  # The round repairs only what misses on the extraction (setup at SS,
  # hold at FF, slew and load), since any change costs a route over the
  # whole die (run eco-4: 1 h 34 min for 31 cells); shift hold is repaired
  # where it misses its margin.
  # The macro clock trim and setup by flavour come before, in the leakage
  # stage, since this round's incremental route would route the nets of
  # every swapped cell again.
  set utilization_limit 60
  set setup_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold_worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts [format "eco: misses before the round: setup %.1f ps, hold %.1f ps, %d slew and %d load pins" \
    $setup_worst $hold_worst $slew_misses $cap_misses]
  if {$slew_misses > 0 || $cap_misses > 0} {
    repair_design_scan $mode -max_utilization $utilization_limit -slew_margin 5 -cap_margin 5
    report_step "eco: slew and load"
  }
  set slew_nets [eco_slew_nets 5]
  if {[dict size $slew_nets] > 0} {
    eco_slew_buffers $slew_nets BUFx6f_ASAP7_75t_L
    report_step "eco: slew buffers"
  }
  # Buffer removal joins routed nets, and the incremental global route then
  # stopped with GRT-0703 (no segment at a pin), so buffers stay.
  # The margin covers the Steiner estimates of the nets that the repair
  # changes: run full-7's round reached +4.3 ps at SS on them with a margin
  # of 3 ps, and the final extraction read -3.2 ps.
  # In run full-17 the round's repair met setup on its estimate, and the
  # extraction after it read -20.7 ps at u_flow_table.view5[20], whose path
  # crossed 65 um of resistive wire (net8065, 35.9 fF, 83 ps and 249 ps of
  # slew at the load). A wire of a missing path that takes more than 40 ps
  # on the extraction gets a buffer halfway first.
  if {$setup_worst < 0.0} {
    set wire_nets [slow_wires 40]
    if {[dict size $wire_nets] > 0} {
      eco_slew_buffers $wire_nets BUFx12f_ASAP7_75t_SL eco_wire
      report_step "eco: wire buffers"
    }
    source $::env(FLOW_DIR)/useful_skew.tcl
    set skew_buffers [useful_skew eco 5 25 BUFx4f_ASAP7_75t_R 3]
    report_step "eco: useful skew, $skew_buffers buffers"
    repair_timing -setup -setup_margin 10 -max_passes $passes -max_utilization $utilization_limit \
      -skip_buffer_removal
    report_step "eco: setup repair"
  }
  if {$hold_worst < 0.0} {
    repair_timing -hold -hold_margin 3 -max_passes $passes -max_utilization $utilization_limit
    report_step "eco: hold repair"
  }
  if {$mode eq "func"} {
    source $::env(FLOW_DIR)/shift_hold.tcl
    repair_shift_hold eco 3 $utilization_limit
    report_step "eco: shift hold repair"
    # The shift buffers unload their drivers' other branches, which left
    # func hold at -8.4 ps at FF on run eco-3's estimate, so func hold is
    # repaired once more where it misses.
    if {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min] < 0.0} {
      repair_timing -hold -hold_margin 3 -max_passes $passes -max_utilization $utilization_limit
      report_step "eco: hold repair again in func"
    }
  }
}
report_corner_slacks "eco: estimated"

# LEGAL PLACEMENT
# Cells that kept their footprint are locked, so that only new and resized
# cells move. The kit's three flavours of a cell have the same footprint and
# pins, and differ in their implant layers only.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $locked] cells held in place"

# TOUCHED NETS
# Every net with a new, moved or resized pin, or whose pins changed, loses
# its wires, so that the router draws it again. A change of flavour alone
# keeps the wires.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {[lreplace $was 0 0 [footprint [lindex $was 0]]] eq $now} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets touched, $destroyed wires removed"
# On run leakage-4's layout the 29 rerouted nets left an overflow of two
# (one gcell edge on M2, one on M4) and the stage stopped with GRT-0116.
# The detailed route mends so small an overflow locally, and any violation
# it leaves still stops the stage (FLW 403); the table of the reroute's
# demand and overflow stays in the log.
global_route -end_incremental -allow_congestion -verbose

# ROUTING
# The route runs in flow/eco_route.tcl, which a new session can repeat from
# the database saved here (see there).
set unrouted_db [file rootname $output]_unrouted.odb
write_db $unrouted_db
set route_needed [expr {$changed > 0 || $destroyed > 0}]
source $::env(FLOW_DIR)/eco_route.tcl

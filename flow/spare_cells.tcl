# SPARE CELLS
# Sourced by the detailed placement stage before legalization. A spread of
# spare gates and flops from the approved list lets a metal-only change
# after release rewire them without moving a cell. Each group sits on a grid
# point of the standard-cell area, away from the macros, with every input
# tied low by the group's own tie cell and every output free; the flop's
# clock is that of its nearest register. The groups are added until their
# area reaches the share below of the logic cells' area. The gates are
# don't-touch, so that no repair sizes or removes them; the flop is a plain
# DFFHQN, so that the scan stages leave it out of the chains.

set spare_share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0.01}]
set spare_masters {
  DFFHQNx1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R
  BUFx4_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# AREAS
set logic_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
set group_area 0.0
foreach name [concat $spare_masters [list $spare_tie_master]] {
  set master [$spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
}
set groups_wanted [expr {int(ceil($spare_share * $logic_area / $group_area))}]

# GRID POINTS
# Points of an even grid over the core, without those on a macro or within
# 5 um of one; the grid is made finer until it holds enough points.
set core [$spare_block getCoreArea]
set keep_out [expr {round(5.0 * $spare_dbu)}]
set macro_boxes {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}
set points {}
for {set columns 4} {[llength $points] < $groups_wanted && $columns <= 64} {incr columns} {
  set rows [expr {max(2, round($columns * [$core dy] / double([$core dx])))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(([$core dx]) * ($column + 0.5) / $columns)}]
      set y [expr {[$core yMin] + round(([$core dy]) * ($row + 0.5) / $rows)}]
      set free 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
}
if {[llength $points] < $groups_wanted} {
  error "spare_cells: [llength $points] grid points for $groups_wanted groups"
}

# CLOCK OF A SPARE FLOP
# The clock net of the scan flop nearest a point: a gated unit's clock for
# most, so that the spare flop stops with its neighbours in the idle window.
# With its clock tied, its clock pin was an unclocked endpoint (run
# spare-1).
set spare_flops {}
foreach inst [$spare_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] flop_x flop_y
    lappend spare_flops [list $flop_x $flop_y [[$inst findITerm CLK] getNet]]
  }
}
proc spare_clock_net {x y} {
  global spare_flops
  set best ""
  set best_distance 1e18
  foreach flop $spare_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance && $net ne "NULL"} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_cells: no clocked flop near ($x, $y)"
  }
  return $best
}

# GROUPS
# With more points than groups, every k-th point takes one, so the groups
# spread over the whole grid.
set step [expr {double([llength $points]) / $groups_wanted}]
set spare_count 0
set spare_area 0.0
set spare_fixed {}
set spare_nets {}
for {set group 0} {$group < $groups_wanted} {incr group} {
  lassign [lindex $points [expr {int($group * $step)}]] x y
  set tie [odb::dbInst_create $spare_block [$spare_db findMaster $spare_tie_master] spare_${group}_tie]
  set tie_net [odb::dbNet_create $spare_block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spare_fixed $tie
  set offset 0
  set index 0
  foreach name $spare_masters {
    set master [$spare_db findMaster $name]
    set inst [odb::dbInst_create $spare_block $master spare_${group}_$index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [spare_clock_net $x $y]
      } else {
        $iterm connect $tie_net
      }
    }
    set offset [expr {$offset + [$master getWidth]}]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    # A don't-touch flop stops the tree builder (ODB-0370).
    if {[$master getName] ne [lindex $spare_masters 0]} {
      lappend spare_fixed $inst
    }
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
    incr spare_count
    incr index
  }
  lappend spare_nets $tie_net
}

# Supplies first: the grid's connection rules skip a don't-touch cell, and
# the final stage found 1,520 spare supply pins unconnected (run cts-5).
global_connect
foreach inst $spare_fixed {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts [format "spare_cells: %d groups of %d cells and a tie cell, %d cells, %.1f um2, %.2f%% of %.1f um2 of logic cells" \
  $groups_wanted [llength $spare_masters] $spare_count $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

# Each group with the place of its tie cell after legalization
proc report_spare_cells {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $path w]
  puts $stream "# Generated by flow/spare_cells.tcl: spare group, tie cell x and y (um), cells"
  set groups 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$inst getName] -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cells {}
    foreach iterm [[[$inst findITerm L] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend cells [[[$iterm getInst] getMaster] getName]
      }
    }
    puts $stream [format "spare_%s %.3f %.3f %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join [lsort -unique $cells] ,]]
    incr groups
  }
  close $stream
  puts "spare_cells: $groups groups listed in $path"
}

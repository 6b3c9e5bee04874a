source $::env(FLOW_DIR)/common.tcl

set input $::env(PINS_INPUT)
set report $::env(PINS_REPORT)
if {![file isfile $input]} {
  utl::error FLW 601 "report_pins: missing $input"
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# EACH PORT
# The edge is the die side that the pin shape touches. Its position runs
# along that edge: y on the west and east edges, x on the north and south.
set ports {}
set every {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position $y
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
      } else {
        set edge inside
        set position $x
      }
    }
  }
  if {$shapes != 1} {
    utl::error FLW 602 "report_pins: port $name has $shapes pin shapes, expected one"
  }
  set bus $name
  regexp {^(.*)\[[0-9]+\]$} $name -> bus
  dict lappend ports $bus [list $name $edge $layer $position]
  lappend every [format "%-20s %-6s %-3s %9.3f %9.3f" $name $edge $layer [um $x] [um $y]]
}

# BY BUS
# A bus may take more than one layer. The pitch is the spacing between
# neighbours along the edge, given as its smallest and largest value.
set lines {}
lappend lines "report_pins: $input"
lappend lines [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
lappend lines [format "%-16s %5s %-6s %-8s %19s %15s" bus bits edge layers "position (um)" "pitch (um)"]
set total 0
foreach bus [lsort [dict keys $ports]] {
  set members [dict get $ports $bus]
  set edges [lsort -unique [lmap member $members {lindex $member 1}]]
  set layers [lsort -unique [lmap member $members {lindex $member 2}]]
  set positions [lsort -integer [lmap member $members {lindex $member 3}]]
  set low [um [lindex $positions 0]]
  set high [um [lindex $positions end]]
  set pitch --
  if {[llength $positions] > 1} {
    set steps {}
    for {set index 1} {$index < [llength $positions]} {incr index} {
      lappend steps [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
    }
    set steps [lsort -integer $steps]
    set pitch [format "%.3f-%.3f" [um [lindex $steps 0]] [um [lindex $steps end]]]
  }
  lappend lines [format "%-16s %5d %-6s %-8s %9.3f-%9.3f %15s" $bus [llength $members] [join $edges ,] [join $layers ,] $low $high $pitch]
  incr total [llength $members]
}
lappend lines "report_pins: $total ports"

# SUPPLY PINS
# Each supply port is the set of its strap shapes, given by layer with their
# count, width, the span of their centres and their pitch.
foreach bterm $supplies {
  set by_layer {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] > [$box getDY]} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [$box getDY]
        set extent [format "x %.3f-%.3f" [um [$box xMin]] [um [$box xMax]]]
        set direction horizontal
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set width [$box getDX]
        set extent [format "y %.3f-%.3f" [um [$box yMin]] [um [$box yMax]]]
        set direction vertical
      }
      dict lappend by_layer $layer [list $centre $width $extent $direction]
    }
  }
  dict for {layer shapes} $by_layer {
    set centres [lsort -integer -unique [lmap shape $shapes {lindex $shape 0}]]
    set widths [lsort -integer -unique [lmap shape $shapes {lindex $shape 1}]]
    set steps [lsort -integer -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {expr {$high - $low}}]]
    set pitch --
    if {[llength $steps] > 0} {
      set pitch [join [lmap step $steps {format %.3f [um $step]}] ,]
    }
    lappend lines [format "supply %s on %s: %d %s shapes, width %s um, centres %.3f to %.3f um, pitch %s um, extent %s" \
      [$bterm getName] $layer [llength $shapes] [lindex $shapes 0 3] [join [lmap width $widths {format %.3f [um $width]}] ,] \
      [um [lindex $centres 0]] [um [lindex $centres end]] $pitch [lindex $shapes 0 2]]
  }
}
puts [join $lines "\n"]

# Every port with its centre, for the chip's own pin plan
lappend lines "" [format "%-20s %-6s %-3s %9s %9s" port edge layer "x (um)" "y (um)"]
set stream [open $report w]
puts $stream [join [concat $lines [lsort -dictionary $every]] "\n"]
close $stream

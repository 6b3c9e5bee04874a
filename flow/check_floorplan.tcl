source $::env(FLOW_DIR)/common.tcl

set input $::env(CHECK_INPUT)
if {[string match *.def $input]} {
  read_physical_views
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f $aspect]"
if {abs($aspect - 1.6) > 0.016} {
  fail "die aspect [format %.3f $aspect] is not 1.6:1"
}

# UTILIZATION
# Cells, taps and macros over the core. Placement still lacks the tree and
# repair growth that the outline leaves room for, so the check takes 54%
# from the floorplan's estimate and holds the present figure under it.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts "floorplan: utilization [format %.1f $utilization]% now"
if {$utilization > 56 || $utilization < 40} {
  fail "utilization [format %.1f $utilization]% is far from 54%"
}
# The floorplan stage's record lies beside the stage databases, one folder
# above a final folder's.
set record ""
foreach folder [list [file dirname $input] [file dirname [file dirname $input]]] {
  if {$record eq "" && [file exists [file join $folder floorplan.rpt]]} {
    set record [file join $folder floorplan.rpt]
  }
}
if {$record eq ""} {
  puts "floorplan: planned utilization not judged, no floorplan.rpt beside $input or one folder up"
} else {
  set stream [open $record r]
  array set planned [read $stream]
  close $stream
  set estimate [expr {100 * ($planned(placed_estimate_um2) + $planned(tap_estimate_um2) + $planned(macro_area_um2)) / $core_area}]
  puts "floorplan: utilization [format %.1f $estimate]% planned after tree and repair"
  if {abs($estimate - 54) > 1} {
    fail "planned utilization [format %.1f $estimate]% is not 54%"
  }
}

# MACROS
# Orientation by instance, legal place, flush edges, and the keep-out ring
set plan {
  *u_fwd_way0* MY north
  *u_fwd_way1* R0 north
  *u_key_way0* MY north
  *u_key_way1* R0 north
  *u_rev_way0* MY north
  *u_rev_way1* R0 north
  *u_queue* R0 south-east
}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros, the plan has 7"
}
set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach {pattern orientation edge} $plan {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $pattern found [llength $found] times"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], the plan has $orientation"
  }
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  set row [expr {round(0.27 * $dbu)}]
  if {$edge eq "north" && [$core yMax] - [$box yMax] > $row} {
    fail "[$inst getName] is [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
  }
  if {$edge eq "south-east" && ([$core xMax] - [$box xMax] > $row || [$box yMin] - [$core yMin] > $row)} {
    fail "[$inst getName] is not in the south-east corner"
  }
  foreach other $keepouts {
    lassign $other name xmin ymin xmax ymax
    if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
      fail "[$inst getName] overlaps $name"
    }
  }
  lappend keepouts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows carry the keep-out into legal placement. Cells are held to it only once
# they are legal, since global placement still lets them overlap it.
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name xmin ymin xmax ymax
    if {[$box xMin] < $xmax + $halo && [$box xMax] > $xmin - $halo && [$box yMin] < $ymax + $halo && [$box yMax] > $ymin - $halo} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders rows inside the 2 um keep-out of a macro"
}
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name xmin ymin xmax ymax
      if {[$box xMin] < $xmax + $halo && [$box xMax] > $xmin - $halo && [$box yMin] < $ymax + $halo && [$box yMax] > $ymin - $halo} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the 2 um keep-out of a macro"
  }
}

# PINS BY EDGE
set ring_limit [$core xMax]
foreach inst $macros {
  if {[string match *u_key_way0* [$inst getName]]} {
    set ring_limit [[$inst getBBox] xMin]
  }
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side none
  }
  switch -glob -- $name {
    desc_* { set wanted west }
    rec_* { set wanted east }
    ring_* { set wanted north }
    scan_* { set wanted south }
    clk - rst_n { set wanted south }
    default { set wanted any }
  }
  if {$wanted ne "any" && $side ne $wanted} {
    fail "pin $name is on the $side edge, the plan has $wanted"
  }
  if {[string match ring_* $name] && [$box xMax] > $ring_limit} {
    fail "pin $name is east of the north-west corner"
  }
  if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 10 * $dbu} {
    fail "pin $name is not at the south centre"
  }
}

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  fail "$open_supply supply pins are unconnected"
}

# POWER LAYERS
# Supply wires lie on M1, M2, M8 and M9 only, with via stacks between them.
# The small fill patches that pdngen puts in a stack for minimum area are
# part of the stack.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no $name net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer ni {M1 M2 M8 M9}} {
      fail "$name has straps on $layer"
    }
  }
  if {![dict exists $layers M9]} {
    fail "$name has no M9 straps"
  }
}

# SIGNAL LAYERS
# The flow's routing settings stop at M7, and no signal wire lies above it.
foreach script [glob $::env(FLOW_DIR)/*.tcl] {
  set stream [open $script r]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> low high] && $high ni {M2 M3 M4 M5 M6 M7}} {
      fail "[file tail $script] routes signals up to $high"
    }
  }
  close $stream
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # The decoder walks the wire's paths and vias; its layer after a via is
  # the via's upper layer, so a via up to M8 counts as M8.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
      fail "signal net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN (or the lockup
# latch's Q) to its scan_out port, also through the buffers that hold repair
# puts on a hop or at a port.
proc chain_loads {net} {
  set loads [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < 12} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "scan_in\[$chain\] is not connected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
      set next ""
      foreach load_net [chain_loads $net] {
        foreach iterm [$load_net getITerms] {
          set pin [[$iterm getMTerm] getName]
          set master [[[$iterm getInst] getMaster] getName]
          if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      set output [expr {[string match SDFH* [[$next getMaster] getName]] ? "QN" : "Q"}]
      if {$output eq "QN"} {
        incr length
        set last $next
      }
      set net [[$next findITerm $output] getNet]
      if {$net eq "NULL" || $length > $scan_flops} {
        break
      }
    }
    set ends 0
    if {$net ne "NULL"} {
      foreach load_net [chain_loads $net] {
        foreach port [$load_net getBTerms] {
          if {[$port getName] eq "scan_out\[$chain\]"} {
            set ends 1
          }
        }
      }
    }
    if {!$ends} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *sync* [$last getName]]} {
      fail "chain $chain ends on the synchronizer flop [$last getName]"
    }
    lappend lengths $length
    incr visited $length
  }
  puts "floorplan: chain lengths $lengths, $visited of $scan_flops scan flops"
  if {[llength $lengths] == 12} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > 0.1 * $longest} {
      fail "chains are not balanced within 10% ($shortest to $longest)"
    }
  }
  if {$visited != $scan_flops} {
    fail "[expr {$scan_flops - $visited}] scan flops are on no chain"
  }
}

if {[llength $failures] > 0} {
  puts "floorplan: [llength $failures] failures"
  exit 1
}
puts "floorplan: every check passed"

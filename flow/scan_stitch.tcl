source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/place_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 12

# The clock port behind a clock pin, through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The output net of a flop, made if the function leaves QN open
proc output_net {flop} {
  global block
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# SCAN FLOPS BY DOMAIN
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "[$inst getName] is clocked from '$port'" }
  }
}

# ORDER BY LOCATION
# Core flops are cut by x into bands of equal count. Chain 0 climbs the
# west-most band from the south edge to the ring flops in the north-west
# corner, which it then takes from north to south. Every other chain climbs
# one band and comes back down the next, so it starts and ends at the south
# edge, and its ports are then placed below its ends.
set keyed {}
foreach flop $core_flops {
  lassign [centre $flop] x y
  lappend keyed [list $x $y $flop]
}
set by_x [lsort -integer -index 0 $keyed]
set ring_keyed {}
foreach flop $ring_flops {
  lassign [centre $flop] x y
  lappend ring_keyed [list $x $y $flop]
}
set ring_ordered {}
foreach entry [lsort -integer -decreasing -index 1 $ring_keyed] {
  lappend ring_ordered [lindex $entry 2]
}

# A band as flops ordered by y, climbing or coming down
proc band {entries direction} {
  set flops {}
  foreach entry [lsort -integer -$direction -index 1 $entries] {
    lappend flops [lindex $entry 2]
  }
  return $flops
}

set total [expr {[llength $by_x] + [llength $ring_ordered]}]
set first_length [expr {max(0, int(round(double($total) / $chains)) - [llength $ring_ordered])}]
set members [list [band [lrange $by_x 0 [expr {$first_length - 1}]] increasing]]
set rest [expr {[llength $by_x] - $first_length}]
set start $first_length
for {set chain 1} {$chain < $chains} {incr chain} {
  set length [expr {$rest / ($chains - 1) + ($chain <= $rest % ($chains - 1) ? 1 : 0)}]
  set half [expr {$length / 2}]
  set up [band [lrange $by_x $start [expr {$start + $half - 1}]] increasing]
  set down [band [lrange $by_x [expr {$start + $half}] [expr {$start + $length - 1}]] decreasing]
  lappend members [concat $up $down]
  incr start $length
}

# A chain never ends on a synchronizer's first stage, since its output would
# then also drive a port. Synchronizer flops are moved off the tail.
proc settle_tail {flops} {
  set index [expr {[llength $flops] - 1}]
  while {$index > 0 && [string match *sync* [[lindex $flops $index] getName]]} {
    incr index -1
  }
  set tail [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $tail]]
}

# STITCHING
set scan_enable [$block findNet scan_en]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set report [open $out_dir/scan_chains.rpt w]
set port_targets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  if {$chain == 0 && [llength $ring_ordered] > 0} {
    set ring_part [settle_tail $ring_ordered]
  } else {
    set flops [settle_tail $flops]
    set ring_part {}
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # Lockup latch between the core part and the ring part. It opens while clk
  # is low, so the ring flop that follows sees the new bit only one edge later.
  if {[llength $ring_part] > 0} {
    set last [lindex $flops end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup]
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $net
    lassign [centre $last] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    foreach flop $ring_part {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }
  }

  # The port was tied low in the RTL. Its tie and buffer go once unloaded.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    set driver ""
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $next
  }

  lappend port_targets [list [lindex [centre [lindex $flops 0]] 0] [$scan_in getName]]
  lappend port_targets [list [lindex [centre [lindex [concat $flops $ring_part] end]] 0] [$scan_out getName]]
  set length [expr {[llength $flops] + [llength $ring_part]}]
  puts $report "chain $chain length $length ring [llength $ring_part] first [[lindex $flops 0] getName] last [[lindex [concat $flops $ring_part] end] getName]"
}
close $report

# SCAN PORTS BY CHAIN
# Each scan port moves to the south edge below the flop at its end of the
# chain. Ports stay 2 um apart and clear of the other south pins, of the
# corners and of the queue macro's foot.
set gap [expr {2 * $dbu}]
set die [$block getDieArea]
set west_limit [expr {[$die xMin] + 5 * $dbu}]
set east_limit [expr {[[[find_macro *u_queue*] getBBox] xMin] - 2 * $dbu}]
set fixed {}
foreach name {clk rst_n scan_en} {
  set box [[$block findBTerm $name] getBBox]
  lappend fixed [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pin_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set pin_size [list [expr {[$pin_box dx] / double($dbu)}] [expr {[$pin_box dy] / double($dbu)}]]
set previous [expr {$west_limit - $gap}]
set placed {}
foreach target [lsort -integer -index 0 $port_targets] {
  lassign $target x name
  set x [expr {max($x, $previous + $gap, $west_limit)}]
  foreach other [lsort -integer $fixed] {
    if {abs($x - $other) < $gap} {
      set x [expr {$other + $gap}]
    }
  }
  lappend placed [list $x $name]
  set previous $x
}
# Ports pushed past the east limit come back west, keeping their order.
set next [expr {$east_limit + $gap}]
foreach target [lreverse $placed] {
  lassign $target x name
  set x [expr {min($x, $next - $gap)}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] 0] -pin_size $pin_size -force_to_die_boundary
  set next $x
}

global_connect
puts "scan stitch: $chains chains, [llength $core_flops] core flops, [llength $ring_flops] ring flops"

save_stage scan_stitch

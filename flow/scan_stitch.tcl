source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/place_global.odb
set block [ord::get_db_block]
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
# Core flops follow a serpentine through 10 um columns from west to east and
# are cut into chains of equal length. Chain 0 is reversed, so that it ends at
# the west edge and the ring flops in the north-west corner follow it.
set dbu [$block getDbUnitsPerMicron]
set column [expr {10 * $dbu}]
set keyed {}
foreach flop $core_flops {
  lassign [centre $flop] x y
  set band [expr {$x / $column}]
  set along [expr {$band % 2 == 0 ? $y : -$y}]
  lappend keyed [list $band $along $flop]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}
set ring_keyed {}
foreach flop $ring_flops {
  lassign [centre $flop] x y
  lappend ring_keyed [list [expr {-$y}] $flop]
}
set ring_ordered {}
foreach entry [lsort -integer -index 0 $ring_keyed] {
  lappend ring_ordered [lindex $entry 1]
}

set total [expr {[llength $ordered] + [llength $ring_ordered]}]
set first_length [expr {max(0, int(round(double($total) / $chains)) - [llength $ring_ordered])}]
set rest [expr {[llength $ordered] - $first_length}]
set members [list [lreverse [lrange $ordered 0 [expr {$first_length - 1}]]]]
set start $first_length
for {set chain 1} {$chain < $chains} {incr chain} {
  set length [expr {$rest / ($chains - 1) + ($chain <= $rest % ($chains - 1) ? 1 : 0)}]
  lappend members [lrange $ordered $start [expr {$start + $length - 1}]]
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

  set length [expr {[llength $flops] + [llength $ring_part]}]
  puts $report "chain $chain length $length ring [llength $ring_part] first [[lindex $flops 0] getName] last [[lindex [concat $flops $ring_part] end] getName]"
}
close $report

global_connect
puts "scan stitch: $chains chains, [llength $core_flops] core flops, [llength $ring_flops] ring flops"

save_stage scan_stitch

# SCAN ORDER BY CLOCK ARRIVAL
# Sourced by the clock-tree stage once the tree is built and propagated.
# Stitched by location, neighbouring flops in a chain often hang on different
# branches of the tree, and a shift hop whose capturing flop is clocked more
# than about 13 ps after its launching one misses hold at FF (4,436 of the
# 5,091 hold misses after the tree were scan inputs, run cts-3). Each chain
# keeps its flops, its first and last flop and its lockup latch, and the
# flops between are put in order of falling clock arrival, leaf by leaf, so
# that every hop launches no earlier than it captures. Shift runs at a tenth
# of the core clock, so the setup that this costs on the hops is free.

set block [ord::get_db_block]

proc scan_pin {inst pin} {
  # Database names keep their brackets escaped, as the timer wants them.
  return [get_pins "[$inst getName]/$pin"]
}

proc pin_arrival {inst} {
  set arrival [get_property [scan_pin $inst CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "scan_reorder: no clock arrival at [$inst getName]"
  }
  return $arrival
}

# The flop or latch whose SI or D pin a net feeds, also behind buffers that
# placement repair put on the way, or none at the scan-out port
proc next_element {net} {
  global scan_buffers
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" || ($pin eq "D" && [$inst getName] eq "scan_lockup")} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_element [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        lappend scan_buffers $inst
        return $found
      }
    }
  }
  return ""
}
set scan_buffers {}

# Flops of a chain from its scan-in port up to the lockup latch or the end
proc trace_part {net} {
  set part {}
  while {1} {
    set element [next_element $net]
    if {$element eq "" || [$element getName] eq "scan_lockup"} {
      return [list $part $element]
    }
    lappend part $element
    set net [[$element findITerm QN] getNet]
    if {[llength $part] > 5000} {
      error "scan_reorder: chain does not end"
    }
  }
}

# Falling arrival, leaf by leaf: leaves by their latest arrival, flops of a
# leaf by their own
proc arrival_order {flops} {
  set leaves [dict create]
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list [pin_arrival $flop] $flop]
  }
  set keyed {}
  dict for {leaf entries} $leaves {
    set sorted [lsort -real -decreasing -index 0 $entries]
    lappend keyed [list [lindex $sorted 0 0] $sorted]
  }
  set ordered {}
  foreach leaf [lsort -real -decreasing -index 0 $keyed] {
    foreach entry [lindex $leaf 1] {
      lappend ordered [lindex $entry 1]
    }
  }
  return $ordered
}

# A chain never ends on a synchronizer's first stage.
proc keep_sync_off_end {flops} {
  set index [expr {[llength $flops] - 1}]
  while {$index > 0 && [string match *sync* [[lindex $flops $index] getName]]} {
    incr index -1
  }
  set tail [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $tail]]
}

proc restitch {net flops} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

set reordered 0
for {set chain 0} {$chain < 12} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [trace_part [$scan_in getNet]] core lockup
  set ring {}
  if {$lockup ne ""} {
    lassign [trace_part [[$lockup findITerm Q] getNet]] ring ending
  }
  set length [expr {[llength $core] + [llength $ring]}]
  if {[llength $core] < 3} {
    error "scan_reorder: chain $chain has [llength $core] core flops"
  }

  # Core part: first and last flop stay beside their ports.
  set first [lindex $core 0]
  if {$lockup eq ""} {
    set last [lindex $core end]
    set core [concat [list $first] [arrival_order [lrange $core 1 end-1]] [list $last]]
  } else {
    set core [concat [list $first] [arrival_order [lrange $core 1 end]]]
  }
  set net [restitch [$scan_in getNet] $core]

  if {$lockup ne ""} {
    # The latch follows the core part's new last flop.
    set d [$lockup findITerm D]
    $d disconnect
    $d connect $net
    set clock [$lockup findITerm CLK]
    $clock disconnect
    $clock connect [[[lindex $core end] findITerm CLK] getNet]
    $lockup setLocation {*}[[lindex $core end] getLocation]
    set ring [keep_sync_off_end [arrival_order $ring]]
    set net [restitch [[$lockup findITerm Q] getNet] $ring]
  }

  # Scan-out port on the new last flop
  $scan_out disconnect
  $scan_out connect $net
  set new_length [expr {[llength $core] + [llength $ring]}]
  if {$new_length != $length} {
    error "scan_reorder: chain $chain changed length from $length to $new_length"
  }
  puts "scan_reorder: chain $chain, $length flops, ring [llength $ring], last [[lindex [concat $core $ring] end] getName]"
  incr reordered
}
if {$reordered != 12} {
  error "scan_reorder: $reordered chains found"
}

# Buffers that served only a shift hop drive nothing now, and a buffer
# whose load was such a buffer drives nothing once that one is gone: they
# are removed until none is left, by name, so that the result does not
# depend on the order they are judged in. Judged once in the order of the
# database's object handles, which changes from run to run, they left one
# buffer of the ten in run full-8's tree (wire13503, unloaded) and none in
# run full-9's.
set judged [lsort -unique [lmap buffer $scan_buffers {$buffer getName}]]
set removed 0
set left $judged
while {1} {
  set kept {}
  foreach name $left {
    set buffer [$block findInst $name]
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $name
    }
  }
  if {[llength $kept] == [llength $left]} {
    break
  }
  set left $kept
}
puts "scan_reorder: [llength $judged] buffers on shift hops, $removed left unloaded and removed"

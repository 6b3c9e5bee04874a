source $::env(FLOW_DIR)/common.tcl

# INPUTS
# One corner a session, with the final folder's SPEF. At SS every analysis
# runs; at FF only the clock latencies, which the chip top balances against.
set corner $::env(ANALYSIS_CORNER)
if {$corner ni {SS FF}} {
  utl::error FLW 611 "report_analyses: ANALYSIS_CORNER is $corner, not SS or FF"
}
set final_dir $::env(ANALYSIS_INPUT)
set report_dir $::env(ANALYSIS_DIR)
foreach name {odb spef} {
  if {![file isfile $final_dir/$design.$name]} {
    utl::error FLW 612 "report_analyses: missing $final_dir/$design.$name"
  }
}
file mkdir $report_dir

read_db $final_dir/$design.odb
read_timing_views $corner
set_parasitics
read_spef $final_dir/$design.spef
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc write_lines {file lines} {
  set stream [open $file w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
}

# Worst setup slack of the paths through the given options, in ps
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Registers whose instance name matches the regular expression. None is an
# error, since an empty list would widen the path search to every path.
set register_cells [all_registers -cells]
proc registers_matching {pattern} {
  global register_cells
  set found {}
  foreach cell $register_cells {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 616 "report_analyses: no register matches $pattern"
  }
  return $found
}

# A pin of a cell by its Liberty name, since instance names hold brackets
proc cell_pin {cell pin} {
  return [get_pins -of_objects $cell -filter "lib_pin_name==$pin"]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# CLOCK LATENCY
# Over the register clock pins of each clock (edge-triggered registers, not
# the macros, as the port budgets count them): early and late arrival of the
# rising edge from the clock port, derates included, and their midpoint,
# which is the latency that sign-off's mean arrival averages.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set lines [list "report_analyses: clock latency at $corner, $final_dir, extracted wires"]
lappend lines [format "%-9s %6s %-8s %8s %8s %8s  %s" clock pins arrival "mean ps" "min ps" "max ps" "earliest and latest pin"]
foreach clock {clk ring_clk} {
  set early {}
  set late {}
  set middle {}
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[regsub {/[^/]*$} [get_full_name $pin] ""] in $macro_names} {
      continue
    }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high]} {
      utl::error FLW 613 "report_analyses: [get_full_name $pin] has no arrival"
    }
    lappend early $low
    lappend late $high
    lappend middle [expr {($low + $high) / 2}]
    lappend pins [get_full_name $pin]
  }
  foreach label {early late midpoint} values [list $early $late $middle] {
    set order [lsort -real -indices $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set first [lindex $order 0]
    set last [lindex $order end]
    lappend lines [format "%-9s %6d %-8s %8.1f %8.1f %8.1f  %s, %s" $clock [llength $values] $label $mean \
      [lindex $values $first] [lindex $values $last] [lindex $pins $first] [lindex $pins $last]]
  }
  lappend lines [format "%-9s sign-off's mean arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}

# The macros' clock pins, which the budgets leave out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
    lappend lines [format "macro %-34s early %6.1f late %6.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
write_lines $report_dir/latency_$corner.rpt $lines

if {$corner ne "SS"} {
  exit
}

# SCAN CHAINS
# Each chain is followed from its scan-in port through the SI pins, and
# through any buffer on the way, to its scan-out port. The lockup latch is
# entered on its D pin.
proc next_element {net} {
  global chain_buffers
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [next_element [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        incr chain_buffers
        return $found
      }
    }
  }
  return ""
}

# The port that a net reaches, also behind port buffers
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [port_behind [[$inst findITerm Y] getNet]]
      if {$found ne "no port"} {
        return $found
      }
    }
  }
  return "no port"
}

set lines [list "report_analyses: scan chains, $final_dir"]
lappend lines [format "%-6s %6s %6s %6s %8s  %s" chain flops before after buffers "first, last"]
for {set chain 0} {$chain < 12} {incr chain} {
  set chain_buffers 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set lockup ""
  set after 0
  while {1} {
    set element [next_element $net]
    if {$element eq ""} {
      break
    }
    if {[string match DLL* [[$element getMaster] getName]]} {
      set lockup [$element getName]
      set net [[$element findITerm Q] getNet]
      continue
    }
    lappend flops [$element getName]
    if {$lockup ne ""} {
      incr after
    }
    set net [[$element findITerm QN] getNet]
    if {[llength $flops] > 5000} {
      utl::error FLW 615 "report_analyses: scan chain $chain does not end"
    }
  }
  set reaches [port_behind $net]
  lappend lines [format "%-6d %6d %6d %6d %8d  %s, %s, ends at %s%s" $chain [llength $flops] \
    [expr {[llength $flops] - $after}] $after $chain_buffers [lindex $flops 0] [lindex $flops end] $reaches \
    [expr {$lockup eq "" ? "" : ", lockup latch $lockup"}]]
}
write_lines $report_dir/scan.rpt $lines

# CLOCK GATES
# Each gate with its place, the flops and macros that its output reaches
# through tree buffers, the clock arrival at its own clock pin and the slack
# of its enable. Registers that no gate reaches run free, and are counted by
# unit.
proc clock_sinks {net} {
  set sinks {}
  set buffers 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

set gated 0
set gate_lines {}
set gates [get_cells -filter "ref_name=~ICG*" *]
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  set output [[$inst findITerm GCLK] getNet]
  lassign [clock_sinks $output] sinks buffers
  set registers 0
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
      incr registers
    }
  }
  incr gated $registers
  set direct [expr {[llength [$output getITerms]] - 1}]
  set clock_pin [cell_pin $cell CLK]
  set enable_slack [worst_slack -to [cell_pin $cell ENA]]
  lappend gate_lines [format "%-52s %7.1f %7.1f %6d %7d %7d %8.1f %8s" [regsub {\.u_icg$} $name ""] \
    [um $x] [um $y] $direct $buffers $registers [get_property $clock_pin arrival_max_rise] $enable_slack]
}

# Free registers: reached from the clock port without a gate. Gates met on
# the way are counted too, since a gate behind another would be missing.
set free_units {}
set free 0
set root_gates 0
foreach port {clk ring_clk} {
  lassign [clock_sinks [[$block findBTerm $port] getNet]] sinks buffers
  foreach sink $sinks {
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      incr root_gates
      continue
    }
    if {![$master isBlock] && ![regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
      continue
    }
    set unit [$inst getName]
    regexp {^(u_[a-z0-9_]+(\.u_[a-z0-9_]+)?)} [$inst getName] -> unit
    dict incr free_units "$port $unit"
    incr free
  }
}

set lines [list "report_analyses: clock gates at SS, $final_dir"]
lappend lines "[llength $gates] gates, $root_gates of them on the ports' trees with no gate ahead, $gated registers behind them, $free registers and macros on the clock ports without a gate"
lappend lines [format "%-52s %7s %7s %6s %7s %7s %8s %8s" gate "x um" "y um" direct buffers sinks "clock ps" "enable ps"]
lappend lines {*}$gate_lines
lappend lines "" "free-running registers by clock and unit"
foreach key [lsort [dict keys $free_units]] {
  lappend lines [format "  %-40s %6d" $key [dict get $free_units $key]]
}
write_lines $report_dir/gates.rpt $lines

# UPDATE LOOP
# Cycle 5 reads the image and view flops and writes flow6, with the 40-bit
# byte add (flow entry bits 168 to 207 forward, 416 to 455 reverse) and the
# turn-lag arithmetic beside it. The next packet of the flow, two cycles
# behind, takes flow6 back into its image through the lookup's tag select,
# and flow6 also drives the memory write data.
set update_from [registers_matching {^u_flow_table\.(image5|view5|pass5)}]
set flow6 [registers_matching {^u_flow_table\.flow6}]
set image5 [registers_matching {^u_flow_table\.image5}]
set bytes {}
set lags {}
foreach cell $flow6 {
  if {![regexp {flow6\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
    continue
  }
  if {($bit >= 168 && $bit <= 207) || ($bit >= 416 && $bit <= 455)} {
    lappend bytes $cell
  }
  if {($bit >= 304 && $bit <= 351) || ($bit >= 552 && $bit <= 599)} {
    lappend lags $cell
  }
}
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match *u_queue* [$inst getName]]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
set lines [list "report_analyses: update loop at SS, $final_dir"]
lappend lines "[llength $update_from] image, view and pass flops, [llength $flow6] flow6 flops, [llength $bytes] byte and [llength $lags] turn-lag bits"
lappend lines "worst setup slack ps, update (image5, view5, pass5 -> flow6): [worst_slack -from $update_from -to $flow6]"
lappend lines "worst setup slack ps, byte add (-> flow6 bytes): [worst_slack -from $update_from -to $bytes]"
lappend lines "worst setup slack ps, turn lag (-> flow6 maximum turn lag): [worst_slack -from $update_from -to $lags]"
lappend lines "worst setup slack ps, forward select (flow6 -> image5): [worst_slack -from $flow6 -to $image5]"
lappend lines "worst setup slack ps, write data (flow6 -> lookup macros): [worst_slack -from $flow6 -to $macro_cells]"
write_lines $report_dir/update.rpt $lines
report_checks -path_delay max -from $update_from -to $flow6 -fields {fanout cap slew} -digits 1 >> $report_dir/update.rpt
report_checks -path_delay max -from $flow6 -to $image5 -fields {fanout cap slew} -digits 1 >> $report_dir/update.rpt

# LOOKUP CYCLE
# Cycle 4 starts at the key macros' read data, compares both ways' 104-bit
# keys and ends in the image, view and operation flops of cycle 5. The stash
# CAM compares the key of cycle 2 with every stash entry into the tracker's
# stash3 flops, and the stash read of cycle 4 starts from its registered
# select.
set key_macros [get_cells {u_flow_table.u_key_way0.u_macro u_flow_table.u_key_way1.u_macro}]
set lookup_to [concat $update_from [registers_matching {^u_flow_table\.u_tracker\.(op5|location5)}]]
set stash3 [registers_matching {^u_flow_table\.u_tracker\.stash3}]
set stash_select [registers_matching {^u_flow_table\.stash_read_select}]
set lines [list "report_analyses: lookup cycle at SS, $final_dir"]
lappend lines "[llength $lookup_to] cycle-5 flops, [llength $stash3] stash3 flops, [llength $stash_select] stash read select flops"
lappend lines "worst setup slack ps, key macros -> cycle 5: [worst_slack -from $key_macros -to $lookup_to]"
lappend lines "worst setup slack ps, record macros -> cycle 5: [worst_slack -from [get_cells {u_flow_table.u_fwd_way* u_flow_table.u_rev_way*}] -to $lookup_to]"
lappend lines "worst setup slack ps, stash read (select -> cycle 5): [worst_slack -from $stash_select -to $lookup_to]"
lappend lines "worst setup slack ps, any start -> cycle 5: [worst_slack -to $lookup_to]"
lappend lines "worst setup slack ps, stash CAM (-> stash3): [worst_slack -to $stash3]"
write_lines $report_dir/lookup.rpt $lines
report_checks -path_delay max -from $key_macros -to $lookup_to -fields {fanout cap slew} -digits 1 >> $report_dir/lookup.rpt
report_checks -path_delay max -to $stash3 -fields {fanout cap slew} -digits 1 >> $report_dir/lookup.rpt

# HASH INDEX
# Each index bit leaves its parity tree on the net of its RTL name. Its cone
# is walked through every combinational cell, buffers counted apart, to the
# registers it reaches: the address flops of its way's macros and the
# tracker's copies. Each macro's address pins are then traced back through
# buffers to their flops.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc index_cone {net} {
  set seen {}
  set buffers {}
  set logic 0
  set depth 0
  set ends {}
  set front [list $net]
  set level 0
  while {[llength $front] > 0} {
    incr level
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set ends [$inst getName] 1
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set depth $level
        if {[is_buffer $inst]} {
          lappend buffers [[$inst getMaster] getName]
        } else {
          incr logic
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return [list $buffers $logic $depth [dict keys $ends]]
}

set lines [list "report_analyses: hash index fanout at SS, $final_dir"]
lappend lines [format "%-28s %-20s %6s %7s %5s %6s %-28s %8s" net driver direct buffers logic levels "registers reached" "slack ps"]
set drivers {}
set cell_counts {}
foreach way {0 1} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set name "u_flow_table.hash_index$way\[$bit\]"
    set sta_net ""
    foreach candidate [get_nets -quiet u_flow_table.hash_index$way*] {
      if {[get_full_name $candidate] eq $name} {
        set sta_net $candidate
      }
    }
    if {$sta_net eq ""} {
      utl::error FLW 614 "report_analyses: no net $name in the final database"
    }
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [index_cone $net] buffers logic levels ends
    foreach master $buffers {
      dict incr cell_counts $master
    }
    set groups {}
    foreach end $ends {
      regsub -all {\\} $end "" end
      regsub {\[[0-9]+\].*$} $end "" end
      dict incr groups [regsub {^u_flow_table\.} $end ""]
    }
    set reached [join [lmap {group count} $groups {format "%s %d" $group $count}] ", "]
    set driver_pin [get_pins -of_objects $sta_net -filter "direction==output"]
    lappend drivers $driver_pin
    lappend lines [format "%-28s %-20s %6d %7d %5d %6d %-28s %8s" $name [regsub {_ASAP7_75t} [[[$driver getInst] getMaster] getName] ""] \
      [expr {[llength [$net getITerms]] - 1}] [llength $buffers] $logic $levels $reached [worst_slack -through $driver_pin]]
  }
}
lappend lines "buffer cells in the index cones:"
foreach master [lsort [dict keys $cell_counts]] {
  lappend lines [format "  %-24s %4d" $master [dict get $cell_counts $master]]
}
set address [registers_matching {^u_flow_table\.u_arbiter\.address\[}]
lappend lines "worst setup slack ps, index -> address flops: [worst_slack -through $drivers -to $address]"
lappend lines "worst setup slack ps, address flops -> lookup macros: [worst_slack -from $address -to $macro_cells]"

# Address pins of each macro, traced back through buffers to their flops
proc source_flop {net} {
  set buffers 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return [list $driver $buffers]
    }
    incr buffers
    set net [[$driver findITerm A] getNet]
  }
}

lappend lines [format "%-34s %5s %8s %14s %12s %8s" macro pins buffers "flop to pin um" "flops at x um" "slack ps"]
foreach cell $macro_cells {
  set macro [get_full_name $cell]
  set inst [$block findInst $macro]
  set distances {}
  set flop_xs {}
  set buffers 0
  foreach iterm [$inst getITerms] {
    if {![string match addr_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    lassign [source_flop [$iterm getNet]] flop count
    incr buffers $count
    set flop_box [$flop getBBox]
    lappend distances [expr {[um [expr {abs([$pin_box xMin] - [$flop_box xMin]) + abs([$pin_box yMin] - [$flop_box yMin])}]]}]
    lappend flop_xs [um [$flop_box xMin]]
  }
  lappend lines [format "%-34s %5d %8d %6.1f-%-7.1f %5.1f-%-6.1f %8s" $macro [llength $distances] $buffers \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] [tcl::mathfunc::min {*}$flop_xs] [tcl::mathfunc::max {*}$flop_xs] \
    [worst_slack -to [get_pins $macro/addr_in*]]]
}
write_lines $report_dir/hash.rpt $lines
report_checks -path_delay max -through $drivers -to $address -fields {fanout cap slew} -digits 1 >> $report_dir/hash.rpt

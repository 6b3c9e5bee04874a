read_db $::env(GATESIM_ODB)
set block [ord::get_db_block]
set out_dir $::env(GATESIM_OUT)

# SCAN CHAINS BY TRACING
# Each chain is followed from its scan_in port through SI pins, the lockup
# latch and any buffers or inverters that repair put on the path, to its
# scan_out port. Inverters count towards the polarity as the flops do.
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst QN 1]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst Q 0]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found [list buffer $inst Y 0]
    } elseif {[string match INV* $master]} {
      lappend found [list inverter $inst Y 1]
    }
  }
  return $found
}

# Whether a buffer path reaches a scan pin, the latch or the chain's port
proc reaches_scan {net chain depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return 1
    }
  }
  foreach stage [next_stage $net] {
    lassign $stage kind inst pin
    if {$kind in {flop latch}} {
      return 1
    }
    if {[reaches_scan [[$inst findITerm $pin] getNet] $chain [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set chain_file [open $out_dir/chains.txt w]
set chain_links {}
set chains [expr {[info exists ::env(GATESIM_CHAINS)] ? $::env(GATESIM_CHAINS) : 12}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set latches 0
  set links {}
  while {1} {
    set ports {}
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    if {"scan_out\[$chain\]" in $ports} {
      break
    }
    set stages [next_stage $net]
    # A functional inverter or buffer may also hang on a flop output, so a
    # scan pin or the latch is preferred where there is one.
    set scan_stages [lsearch -all -inline -regexp $stages {^(flop|latch)}]
    if {[llength $scan_stages] > 0} {
      set stages $scan_stages
    } elseif {[llength $stages] > 1} {
      set stages [lmap stage $stages {
        if {[reaches_scan [[[lindex $stage 1] findITerm [lindex $stage 2]] getNet] $chain 8]} {
          set stage
        } else {
          continue
        }
      }]
    }
    if {[llength $stages] != 1} {
      error "chain $chain breaks or branches after [llength $flops] flops at net [$net getName]"
    }
    lassign [lindex $stages 0] kind inst pin inverts
    if {$kind eq "flop"} {
      lappend flops [$inst getName]
      lappend links [list $inst $net]
    }
    if {$kind eq "latch"} {
      incr latches
    }
    incr inversions $inverts
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "chain $chain ends on [$inst getName] with no output net"
    }
  }
  puts $chain_file "chain $chain length [llength $flops] inversions $inversions latches $latches first [lindex $flops 0] last [lindex $flops end]"
  lappend chain_links $links
}
close $chain_file

# DEFECTS FOR THE BAD-INPUT RUN
# One chain loses a link (an SI pin left open), another skips one flop (its
# successor's SI moves to the skipped flop's own SI net). The chains were
# traced before the edits, so only the simulation can see them.
if {[info exists ::env(GATESIM_DEFECT)] && $::env(GATESIM_DEFECT) ne ""} {
  lassign $::env(GATESIM_DEFECT) cut_chain skip_chain
  set links [lindex $chain_links $cut_chain]
  lassign [lindex $links [expr {[llength $links] / 2}]] inst net
  [$inst findITerm SI] disconnect
  puts "defect: chain $cut_chain cut at the SI pin of [$inst getName]"

  set links [lindex $chain_links $skip_chain]
  set middle [expr {[llength $links] / 2}]
  lassign [lindex $links $middle] skipped skipped_net
  lassign [lindex $links [expr {$middle + 1}]] successor
  set successor_pin [$successor findITerm SI]
  $successor_pin disconnect
  $successor_pin connect $skipped_net
  puts "defect: chain $skip_chain skips [$skipped getName]"
}

# NETLIST
# Taps, fill and decaps carry no function and have no Liberty.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/fulvetta_fpe.v

# Each cell pin with its net, for the activity dump
if {[info exists ::env(GATESIM_PINS)] && $::env(GATESIM_PINS) ne ""} {
  set stream [open $::env(GATESIM_PINS) w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $stream "[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
      }
    }
  }
  close $stream
}

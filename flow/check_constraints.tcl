source $::env(FLOW_DIR)/common.tcl

# An object query in the SDC that finds nothing is an error here, so that a
# constraint on a renamed port or cell cannot pass unnoticed.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND [lindex $args end] matches nothing"
    }
    return $found
  }]
}

load_stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL $mode: $message"
  exit 1
}

# Unconstrained endpoints, unclocked registers, loops and clocks
sta::with_output_to_variable output {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

# Three kinds of endpoint are left untimed by the mode itself and are counted
# apart: the scan flop input that scan_en deselects, registers behind a clock
# gate whose SE is held at 1 and the pins that such registers launch to
# (OpenSTA passes no edge through such a gate, while sign-off times them),
# and in shift the pins of the macros, which are disabled there.
set block [ord::get_db_block]
proc behind_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The register behind the buffers and inverters that synthesis and repair put
# between a flop and its loads
proc launching_cell {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $inst
    }
    set driver ""
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return $inst
    }
    set inst $driver
  }
  return $inst
}

set excused 0
set failing {}
foreach line [split $output "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set inst_name [file dirname $name]
  set pin [file tail $name]
  set inst [expr {$inst_name eq "." ? "NULL" : [$block findInst [string map {[ \\[ ] \\]} $inst_name]]}]
  if {$inst eq "NULL"} {
    set bterm [$block findBTerm $name]
    set driver ""
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach candidate [[$bterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
    }
    if {$mode eq "shift" && $driver ne "" && [behind_gate [launching_cell $driver]]} {
      incr excused
    } else {
      lappend failing $name
    }
    continue
  }
  set master [[$inst getMaster] getName]
  set launch ""
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set launch [$candidate getInst]
      }
    }
  }
  if {$mode eq "shift" && $launch ne "" && [behind_gate [launching_cell $launch]]} {
    incr excused
  } elseif {[string match SDFH* $master] && (($mode eq "func" && $pin eq "SI") || ($mode eq "shift" && $pin eq "D"))} {
    incr excused
  } elseif {$mode eq "shift" && ([behind_gate $inst] || [[$inst getMaster] isBlock])} {
    incr excused
  } else {
    lappend failing $name
  }
}
puts "constraints: $mode: $excused endpoints left untimed by the mode"
if {[llength $failing] > 0} {
  foreach name [lrange $failing 0 49] {
    puts "  $name"
  }
  puts "FAIL $mode: [llength $failing] unconstrained endpoints or other setup problems"
  exit 1
}
puts "constraints: $mode: check_setup clean"

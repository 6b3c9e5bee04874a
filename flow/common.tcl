set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set design fulvetta_fpe
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeram7_64x256}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Standard cells come first so that the session keeps ps and fF.
proc read_timing_views {{corner SS}} {
  global platform lib_dir macro_masters
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} stamp {211120 220122 211120 211120 220123} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # Signal layers M2 to M7 and the signal mean carry 13% more capacitance
  # than the platform's values: on run full-3's routed layout the extraction gave 173.9 pF of
  # wire capacitance, where the platform's values over the same routed
  # lengths of each layer give 153.7 pF. Estimates at placement, tree and
  # global route use the scaled values, so that repair sees what sign-off
  # extracts (the global route read +23.8 ps of setup, the extraction
  # -81.3 ps).
  set stream [open $platform/setRC.tcl r]
  set text [read $stream]
  close $stream
  set scaled 0
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.13 * $capacitance}]
    incr scaled
  }
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    incr scaled -1
  } else {
    set_wire_rc -signal -resistance $resistance -capacitance [expr {1.13 * $capacitance}]
  }
  if {$scaled != 6} {
    error "set_parasitics: found $scaled of the 6 signal layers M2 to M7 and the signal mean in $platform/setRC.tcl"
  }
  # The platform leaves M8 and M9 without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock wires are estimated on M5, which has far less resistance than the
  # platform's clock mean.
  set_wire_rc -clock -layer M5
}

proc read_mode {mode} {
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
}

proc load_stage {stage} {
  global out_dir
  read_db $out_dir/$stage.odb
  read_timing_views
  set_parasitics
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

proc find_macro {pattern} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Slack, area and cell counts at the end of a step, with the time it took
proc report_step {label} {
  global step_start
  if {![info exists step_start]} {
    set step_start [clock seconds]
  }
  puts "$label: [expr {[clock seconds] - $step_start}] s"
  report_worst_slack -max
  report_tns
  report_design_area
  set step_start [clock seconds]
}

# Setup at SS and hold at FF in one session, as the repair stages need them.
# The macros have a typical view only, which serves both corners.
proc read_corners {} {
  global platform lib_dir macro_masters
  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    foreach flavour {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} stamp {211120 220122 211120 211120 220123} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${stamp}.lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Setup and hold at each loaded corner. The timer's own figures are in seconds.
proc report_corner_slacks {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup_worst [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold_worst [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set hold_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    puts [format "%s: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner $setup_worst $setup_total $hold_worst $hold_total]
  }
}

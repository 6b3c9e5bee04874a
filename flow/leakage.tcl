source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_edges.tcl

# LEAKAGE AND SLEW BY FLAVOUR ON THE ROUTED DATABASE
# Run full-3 missed the idle-to-full power ratio (15.96% against 15%), with
# about 0.9 mW of the 2.34 mW idle figure in leakage. Logic cells with room
# on their setup paths are swapped to RVT (recover_leakage, design review
# P-8). A flavour swap keeps the footprint and the pins, so the route stays
# as it is and no detailed route follows: in run eco-3 an ECO round whose
# detailed route had to mend new cells reworked the whole die. Then each
# driver of a pin over the Liberty slew limit on the extraction takes a
# faster flavour the same way (run leakage-3).
#
# Two sessions: the first extracts the routed database, times it on the
# extraction and writes the kept swaps as a list (LEAKAGE_STEP=choose);
# the second applies the list to the routed database and saves it
# (LEAKAGE_STEP=apply). The second reads the database afresh, since
# extraction drops the router's patches from the session's copy.
set step [expr {[info exists ::env(LEAKAGE_STEP)] ? $::env(LEAKAGE_STEP) : "choose"}]
set input $out_dir/route_detail.odb
set leakage_dir $out_dir/leakage
set swaps $leakage_dir/swaps.txt
set rules $platform/rcx_patterns.rules
# The extraction here is the one that sign-off reads (run full-3: -81.3 ps
# here and there), so the margins only keep the swapped cells off the
# critical paths.
set margin_ps [expr {[info exists ::env(LEAKAGE_MARGIN)] ? $::env(LEAKAGE_MARGIN) : 20}]
set lvt_margin_ps [expr {[info exists ::env(LEAKAGE_LVT_MARGIN)] ? $::env(LEAKAGE_LVT_MARGIN) : 10}]
# Candidates are swapped in this many interleaved batches (see BATCHES in
# flow/leakage_recovery.tcl).
set batches [expr {[info exists ::env(LEAKAGE_BATCHES)] ? $::env(LEAKAGE_BATCHES) : 8}]
# Hold through a driver made faster for slew, or a cell made faster for
# setup, must keep this much at FF.
set slew_hold_margin_ps 5
# Setup at SS that the swaps for setup leave to the ECO round, which
# repairs with the same margin.
set setup_margin_ps 10
file mkdir $leakage_dir

if {$step eq "choose"} {
  foreach path [list $input $rules $lib_dir/dont_use.txt $::env(FLOW_DIR)/register_clock_trim.tcl $::env(FLOW_DIR)/macro_clock_trim.tcl $::env(FLOW_DIR)/setup_by_flavour.tcl] {
    if {![file isfile $path]} {
      utl::error FLW 501 "leakage: missing input $path"
    }
  }
  file delete -force $swaps
  read_db $input
  read_corners
  set_parasitics
  define_process_corner -ext_model_index 0 slow_fast
  extract_parasitics -ext_model_file $rules
  write_spef $leakage_dir/$design.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $leakage_dir/$design.spef
  }
  set ::clock_tree_built 1
  read_mode_range func
  set stream [open $lib_dir/dont_use.txt r]
  foreach pattern [split [string trim [read $stream]] "\n"] {
    set_dont_use [get_lib_cells */$pattern]
  }
  close $stream
  report_step "leakage: start"
  report_corner_slacks "leakage: extracted, before the swaps"

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  source $::env(FLOW_DIR)/leakage_recovery.tcl
  set kept [recover_leakage leakage $margin_ps {L SL} R $batches]
  # SLVT cells left without room for RVT may still take LVT.
  incr kept [recover_leakage leakage $lvt_margin_ps {SL} L $batches]
  report_corner_slacks "leakage: extracted, after the swaps"
  # A driver swapped back for slew counts twice but changes once.
  incr kept [repair_slew_by_flavour leakage $slew_hold_margin_ps]
  report_corner_slacks "leakage: extracted, after the slew swaps"

  # CLOCK TRIMS AND SETUP BY FLAVOUR
  # All three change flavours only, and are made here rather than in the ECO
  # round: once the round's incremental global route has started, it routes
  # again every net of a cell whose master changes, a change of flavour
  # too. In run full-10 the round trimmed a key-way macro's clock buffer
  # and swapped 46 cells for setup, and 77 of the nets of the 47 cells
  # came out of the detailed route with other wires. Among them was the
  # clock net into the trimmed buffer (21.2 fF extracted before the round,
  # 23.6 after), whose macro then took its clock 11.3 ps later than the
  # round had counted: the paths that it launches missed setup by 6.6 ps,
  # and its address inputs hold by 0.8 ps, where the round had estimated
  # +10.6 and +4.1 ps. Here the list is applied to the routed database with
  # no route, so the trimmed clock reaches the ECO round as extracted, and
  # setup is brought to the round's margin with the exact wires.
  source $::env(FLOW_DIR)/register_clock_trim.tcl
  incr kept $register_trim_swaps
  report_corner_slacks "leakage: extracted, after the register clock trim"
  source $::env(FLOW_DIR)/macro_clock_trim.tcl
  incr kept $trim_swaps
  source $::env(FLOW_DIR)/setup_by_flavour.tcl
  incr kept [setup_by_flavour leakage $setup_margin_ps $slew_hold_margin_ps]
  report_corner_slacks "leakage: extracted, after the trim and setup swaps"

  # The list holds each swapped instance with its old and new cell.
  set stream [open $swaps w]
  puts $stream "# Generated by flow/leakage.tcl: instance, cell before, cell after"
  set listed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne $master} {
      puts $stream "$name [dict get $before $name] $master"
      incr listed
    }
  }
  close $stream
  if {$listed > $kept} {
    utl::error FLW 502 "leakage: $listed cells changed for $kept swaps kept"
  }
  puts "leakage: $listed swaps listed in $swaps"
  report_step "leakage: chosen"
} elseif {$step eq "apply"} {
  foreach path [list $input $swaps] {
    if {![file isfile $path]} {
      utl::error FLW 503 "leakage: missing input $path"
    }
  }
  read_db $input
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stream [open $swaps r]
  set applied 0
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    # Split on blanks, not as a Tcl list: tree buffer names hold escaped
    # brackets (g_entry\[1\]) that list parsing would unescape.
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
      utl::error FLW 504 "leakage: unparsed line in $swaps: $line"
    }
    lassign $fields name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 505 "leakage: $name is not a $old in $input"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
      utl::error FLW 506 "leakage: no cell $new"
    }
    # Same size and same pins, so each wire still ends on its pin.
    set old_master [$inst getMaster]
    if {[$master getWidth] != [$old_master getWidth] || [$master getHeight] != [$old_master getHeight]} {
      utl::error FLW 507 "leakage: $new and $old differ in size"
    }
    if {![$inst swapMaster $master]} {
      utl::error FLW 508 "leakage: $name could not take $new"
    }
    incr applied
  }
  close $stream
  puts "leakage: $applied swaps applied"
  save_stage leakage
} else {
  utl::error FLW 509 "leakage: unknown step $step"
}

# Timing of a final layout over the clock edges that the block is closed
# for, flat on its extraction, in one mode at one corner. Sign-off drives
# each clock port with the constraints' BUFx4 only, and its constraints
# check wants a driving cell at both ends, so an ideal edge at the ports is
# timed here:
# - setup and hold with late arrivals from the BUFx4 and early ones from an
#   ideal edge (the range that the flow repairs from the clock tree on),
#   which bounds both the BUFx4 and the ideal edge at both ends;
# - clk's insertion and skew with an ideal edge at both ports, against the
#   specification's 350 and 80 ps.
# Usage: CHECK_INPUT=<odb> CHECK_SPEF=<spef> CHECK_MODE=func|shift
#   CHECK_CORNER=SS|FF openroad -exit check_clock_edge.tcl
# Prints "check_clock_edge: MODE CORNER PASS" or "... FAIL" and exits 1 on a
# failure.

set insertion_limit 350.0
set skew_limit 80.0
set lines {}
set status PASS

proc give_up {text} {
  puts "check_clock_edge: FAIL, $text"
  exit 1
}

# INPUTS
foreach name {CHECK_INPUT CHECK_SPEF CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  give_up "mode $mode or corner $corner unknown"
}
foreach path [list $::env(CHECK_INPUT) $::env(CHECK_SPEF)] {
  if {![file exists $path]} {
    give_up "$path is missing"
  }
}
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_edges.tcl
read_db $::env(CHECK_INPUT)
read_timing_views $corner
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1

# The case value of scan_en also holds the clock gates' test enables at 1,
# and an ICG held so passes no edge in OpenSTA, which would leave every
# register behind a gate untimed in shift. The value is therefore put on
# the scan flops' enables alone, as the flow's shift hold repair does.
proc hold_scan_enables {} {
  global mode
  if {$mode ne "shift"} {
    return
  }
  set enables [lsearch -all -inline -glob \
    [lmap pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "direction == input"] {get_full_name $pin}] */SE]
  if {[llength $enables] == 0} {
    give_up "no scan flop enables"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins $enables]
}

# INSERTION AND SKEW AT AN IDEAL EDGE
# Read first: an input transition does not replace a driving cell that an
# earlier reading set.
set path $::env(CONSTRAINTS_DIR)/$mode.sdc
set stream [open $path r]
set text [read $stream]
close $stream
set line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]}
set index [lsearch -exact [split $text "\n"] $line]
if {$index < 0} {
  give_up "$path has no line '$line'"
}
set text [join [lreplace [split $text "\n"] $index $index {set_input_transition 0 [get_ports {clk ring_clk}]}] "\n"]
set copy [file join $::env(OUT_DIR) "$mode.ideal.[pid].sdc"]
set stream [open $copy w]
puts -nonewline $stream $text
close $stream
read_sdc $copy
file delete $copy
hold_scan_enables
set sinks [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
      if {"clk" in [get_name [get_property $pin clocks]]} {
        lappend sinks $pin
      }
    }
  }
}
if {[llength $sinks] == 0} {
  give_up "clk has no clock pins"
}
set latest -1e9
set earliest 1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    give_up "[get_full_name $pin] has no arrival"
  }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
}
set skew [expr {$latest - $earliest}]
lappend lines [format "%s %s clk at an ideal edge: %d clock pins, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $mode $corner [llength $sinks] $latest $insertion_limit $skew $skew_limit]
if {$latest > $insertion_limit || $skew > $skew_limit} {
  lappend lines "  FAIL clk insertion or skew over the limit"
  set status FAIL
}

# SLACK OVER THE RANGE
# The range adds the BUFx4 to the late side only, so it is read after the
# ideal edge, whose slew stays on the early side: a driving cell read
# earlier would override it there.
read_mode_range $mode
hold_scan_enables
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    give_up "$mode $corner has no $check paths"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  if {![string is double -strict $slack]} {
    give_up "$mode $corner $check slack '$slack' is not a number"
  }
  # A new search frees the paths of the last one, so the worst path is read
  # first.
  set where [format "%s to %s (%s to %s)" \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [get_name [get_property $worst startpoint_clock]] [get_name [get_property $worst endpoint_clock]]]
  set misses [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  lappend lines [format "%s %s %s %+.2f ps, %d endpoints below 0, worst %s" $mode $corner $check $slack $misses $where]
  if {$slack < 0} {
    lappend lines "  FAIL $check below 0"
    set status FAIL
  }
}

# VERDICT
foreach text $lines {
  puts "check_clock_edge: $text"
}
puts "check_clock_edge: $mode $corner $status"
if {$status ne "PASS"} {
  exit 1
}

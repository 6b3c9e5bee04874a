source $::env(FLOW_DIR)/common.tcl

# INPUTS
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "$out_dir/route_detail.odb"}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$out_dir/final"}]
set rules $platform/rcx_patterns.rules
foreach path [list $input $rules $platform/setRC.tcl] {
  if {![file isfile $path]} {
    utl::error FLW 101 "final: missing input $path"
  }
}
file mkdir $final_dir
foreach name {odb def v pwr.v spef} {
  file delete -force $final_dir/$design.$name
}

read_db $input
read_timing_views
set_parasitics
set block [ord::get_db_block]
set started [clock seconds]

# ROUTING
# A placed database is taken only on request, to try the stage before
# routing exists. Its SPEF then holds placement estimates, not extraction.
set unrouted 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr wired
  }
}
set allow_unrouted [expr {[info exists ::env(FINAL_UNROUTED)] && $::env(FINAL_UNROUTED) eq "allow"}]
puts "final: $unrouted signal nets without wires"
if {$unrouted > 0 && !$allow_unrouted} {
  utl::error FLW 102 "final: $unrouted signal nets of $input are not routed"
}

# FILL
# Fillers of each flavour, since the placer matches the implant of the
# neighbours. The approved list holds no decap, and decap after routing can
# break spacing to the wires.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
puts "final: fillers $fillers"
filler_placement $fillers

# SUPPLIES
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  utl::error FLW 103 "final: [llength $open] supply pins left unconnected, first [lrange $open 0 4]"
}

check_placement -verbose
report_design_area
puts "final: filled in [expr {[clock seconds] - $started}] s"

# NET NAMES
# Buffering a port's net can leave the port's own name on an inner net: in
# run full-4, repair put a buffer behind scan_out[11]'s port buffer and kept
# the name scan_out[11] on the net beyond it, which the written netlist then
# joined to the port, a loop with two drivers (sign-off's structure check).
# An inner net that carries a port's name without the port is renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} {
    continue
  }
  set base [string map {[ _ ] {}} $name]
  set new_name "${base}_inner"
  set suffix 0
  while {[$block findNet $new_name] ne "NULL"} {
    incr suffix
    set new_name "${base}_inner$suffix"
  }
  puts "final: net $name does not carry its port, renamed $new_name"
  $net rename $new_name
  incr renamed
}
puts "final: $renamed nets renamed"

# LAYOUT AND NETLISTS
# Written ahead of extraction, which drops the router's patches. The plain
# netlist leaves out the physical-only cells, and the one with supplies keeps
# the taps.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $final_dir/$design.pwr.v

# PARASITICS
# The platform's rules hold a single process corner, so one SPEF serves the
# slow and the fast corner alike. They give no via resistance, so the cut
# layers keep the platform's setRC values, which set_parasitics writes into
# the technology.
set spef $final_dir/$design.spef
if {$unrouted > 0} {
  estimate_parasitics -placement -spef_file $spef
  puts "final: SPEF from placement estimates, the database is not routed"
} else {
  define_process_corner -ext_model_index 0 slow_fast
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
puts "final: parasitics in [expr {[clock seconds] - $started}] s"

# OUTPUT CHECK
foreach name {odb def v pwr.v spef} {
  if {![file isfile $final_dir/$design.$name] || [file size $final_dir/$design.$name] == 0} {
    utl::error FLW 104 "final: $final_dir/$design.$name was not written"
  }
}
set stream [open $spef r]
set nets 0
while {[gets $stream line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $stream
puts "final: $nets nets in the SPEF, $wired routed signal nets"
if {$nets == 0 || $nets < $wired} {
  utl::error FLW 105 "final: the SPEF holds $nets nets for $wired routed signal nets"
}

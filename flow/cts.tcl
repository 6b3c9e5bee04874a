source $::env(FLOW_DIR)/common.tcl

# DATABASE AND CORNERS
# Repair must see hold at FF as well as setup at SS, so both corners are
# loaded. The macros have a typical view only, which serves both corners.
read_db $out_dir/place_detail.odb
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
set_parasitics
read_mode func
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells */DFFHQx4_*]
estimate_parasitics -placement
report_step "cts: start"

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a separate macro tree, which clocks them
# far from the flops that talk to them. Their clock pins are therefore taken
# off before the tree is built and hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $macro_clock_nets] macro clock pins taken off"

# TREE
# LVT buffers from the approved list only. An RVT tree with one gate level
# comes to about 390 ps at SS, over the specification's insertion limit.
# Other flavours are barred while the tree is built, since its wire repair
# would otherwise reach for SLVT buffers. Clusters of 25 sinks within 40 um
# gave the lowest insertion of the settings tried, and the dummy loads are
# left out because they are RVT.
set other_flavours [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_SL */INV*_ASAP7_75t_R */INV*_ASAP7_75t_SL}]
set_dont_use $other_flavours
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
report_step "cts: tree"

# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

# MACRO HOOKUP
# Each macro gets its own LVT buffer beside its clock pin, fed from the tree
# net of its own clock that brings the buffer closest to the mean arrival at
# the flops. The nearest register leaf can lie 250 um away, and a bare wire
# of that length clocked a macro about 600 ps late. Only buffers are followed
# from the macro's original net, so the gating and the phase are kept.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set target [expr {$total / $count}]
puts [format "cts: mean flop clock arrival %.1f ps" $target]

# M5 per micron as the parasitics take it. The buffer's allowance covers its
# own delay and the load that its wire adds to the feeding buffer. With 25 ps
# the macros came 40 to 70 ps after the flops.
set wire_resistance 19.3e-3
set wire_capacitance 0.172
set buffer_delay 75.0
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name net_name} $macro_clock_nets {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set pin_y [expr {[$box yMax] / double($dbu) - 2.0}]
  if {$orientation eq "MY"} {
    set pin_x [expr {[$box xMax] / double($dbu) + 1.0}]
  } else {
    set pin_x [expr {[$box xMin] / double($dbu) - 1.0}]
  }
  set best ""
  set best_error 1e12
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set length [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    set wire_delay [expr {$wire_resistance * $length * $wire_capacitance * $length / 2.0}]
    set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set error [expr {abs($arrival + $wire_delay + $buffer_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no tree net of $net_name for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  [$inst findITerm clk] connect $macro_net
  incr index
}
estimate_parasitics -placement
foreach name [dict keys $macro_clock_nets] {
  set buffer [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
  set feed [[[[$buffer getInst] findITerm A] getNet] getName]
  puts [format "cts: %s clock arrival %.1f ps, buffer %s at %s fed from %s" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [[$buffer getInst] getName] \
    [[$buffer getInst] getLocation] $feed]
}
unset_dont_use $other_flavours
report_step "cts: propagated clocks"
report_clock_latency -clocks clk
report_worst_slack -min
write_db $out_dir/cts_tree.odb

# SETUP AND HOLD REPAIR
# Only the approved list is loaded, so every new or resized cell comes from
# it. The HB delay cells are fractional drive and banned, so hold is mended
# with plain buffers.
set utilization_limit 60
# Setup repair works on the worst endpoint only. The worst misses are unit
# gate enables, whose gates sit near the root and see the clock about 250 ps
# before the flops that drive the enables, and ten percent of the endpoints
# had not finished one pass in four minutes.
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 10 \
  -max_buffer_percent 10 -max_utilization $utilization_limit \
  -skip_buffer_removal
report_step "cts: setup repair"
repair_timing -hold -hold_margin 5 -max_utilization $utilization_limit
report_step "cts: hold repair"

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_step "cts: legal placement"
# The timer's own figures are in seconds.
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup_worst [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set setup_total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
  set hold_worst [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  puts [format "cts: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup_worst $setup_total $hold_worst]
}
report_check_types -max_slew -max_capacitance -violators
report_cell_usage

# New buffers get their supplies from the grid's connection rules.
global_connect

save_stage cts

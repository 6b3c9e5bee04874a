source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}

# OUTLINE
# Tree, repair and hold buffers add about 15% to the scan netlist. Taps come
# from the row count, and the core is solved for 54% at a die of 1.6:1.
set utilization 0.54
set aspect 1.6
set growth 0.15
set margin 2.16
set site_width 0.054
set row_height 0.27
set tap_distance 25
set tap_area [expr {0.108 * $row_height}]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $growth)}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($placed_area + $tap_total + $macro_area) / $utilization}]
  # (aspect * H - 2m) (H - 2m) = core area, for the die height H
  set a $aspect
  set b [expr {-2.0 * $margin * (1 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_height [expr {$die_height - 2 * $margin}]
  set core_width [expr {$aspect * $die_height - 2 * $margin}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_total [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
}

# Rows and sites fix the core to whole rows and sites. The macros are then
# snapped by the macro placer, so the north row and the queue macro stand
# flush with the core edge to within a row or a site.
set lookup_height [expr {[[[ord::get_db] findMaster fakeram7_256x256] getHeight] / double($dbu)}]
set queue_width [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# FROZEN OUTLINE
# The outline derived at RTL freeze (the plan, RTL freeze) is kept: with one
# register fewer the solved die came out 0.162 um wider, which moved the
# macros against the grid's straps, and the grid check then found pieces of
# a macro's M4 supply pins with no stack left (PSM-0069). The solved core
# stays as a check: more than 1% away from the frozen one fails.
set frozen_width 278.100
set frozen_height 172.260
set solved [expr {$core_width * $core_height}]
puts "outline: solved core [format %.3f $core_width] x [format %.3f $core_height] um, frozen [format %.3f $frozen_width] x [format %.3f $frozen_height] um"
if {abs($solved / ($frozen_width * $frozen_height) - 1.0) > 0.01} {
  utl::error FLW 11 "floorplan: solved core area [format %.0f $solved] um2 is more than 1% from the frozen outline"
}
set core_width $frozen_width
set core_height $frozen_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts "outline: synthesized cells [format %.1f $cell_area] um2 ($flops flops), scan swap +[format %.1f $scan_growth] um2"
puts "outline: after tree and repair (+[expr {round($growth * 100)}]%) [format %.1f $placed_area] um2, taps [format %.1f $tap_total] um2, macros [format %.1f $macro_area] um2"
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um = [format %.0f $core_area] um2 at [format %.1f [expr {100 * ($placed_area + $tap_total + $macro_area) / $core_area}]]%"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO ROW
# Lookup macros face each other in pairs across a pin channel, and the pairs
# stand back to back. R0 has its pins on the west edge, MY on the east edge.
# Each pair holds one field of both ways, with the keys in the middle, so the
# hit decision starts at the centre of the row.
set channel 25.002
set pair_gap 2.16
set core_left $margin
set core_top [expr {$margin + $core_height}]
set row_order {
  {*u_fwd_way0* MY} {*u_fwd_way1* R0}
  {*u_key_way0* MY} {*u_key_way1* R0}
  {*u_rev_way0* MY} {*u_rev_way1* R0}
}
set row_width [expr {3 * $channel + 2 * $pair_gap}]
foreach entry $row_order {
  set master [[find_macro [lindex $entry 0]] getMaster]
  set row_width [expr {$row_width + [$master getWidth] / double($dbu)}]
}
set x [expr {$core_left + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set index 0
foreach entry $row_order {
  lassign $entry pattern orientation
  set inst [find_macro $pattern]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  # One M4 pitch of slack keeps the snapped macro inside the core.
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height - 0.048}]] -orientation $orientation
  set space [expr {$index % 2 == 0 ? $channel : $pair_gap}]
  set x [expr {$x + $width + $space}]
  incr index
}

# QUEUE MACRO
# Flush with the south-east corner, pins west toward export.
set queue [find_macro *u_queue*]
set queue_x [expr {$margin + $core_width - $queue_width}]
place_macro -macro_name [$queue getName] -location [list $queue_x $margin] -orientation R0
set queue_top [expr {$margin + [[$queue getMaster] getHeight] / double($dbu)}]
set row_bottom [expr {$core_top - $lookup_height}]

# KEEP-OUTS AND TAPS
# Rows are cut 2 um around each macro, and the narrow gaps between back to
# back macros lose their rows entirely.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 -halo_width_y 2.16 \
  -row_min_width 14

# The same keep-out as blockages, which global placement respects
set keepout [expr {round(2.16 * $dbu)}]
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $keepout, [$core_box xMin])}] [expr {max([$box yMin] - $keepout, [$core_box yMin])}] \
      [expr {min([$box xMax] + $keepout, [$core_box xMax])}] [expr {min([$box yMax] + $keepout, [$core_box yMax])}]
  }
}

# PINS BY INTERFACE
set ring_end [expr {[[[find_macro *u_fwd_way0*] getBBox] xMin] / double($dbu) - 2}]
set centre [expr {$die_width / 2}]
set ring_pins [concat [get_ports {ring_in_valid ring_in_data*}] [get_ports {ring_out_valid ring_out_data*}] [get_ports {ring_clk ring_rst_n ring_id*}]]
set_io_pin_constraint -region left:* -pin_names [get_ports {desc_valid desc_ready desc_data*}]
set_io_pin_constraint -region right:[expr {$queue_top + 2}]-[expr {$die_height - 1}] -pin_names [get_ports {rec_valid rec_ready rec_data*}]
set_io_pin_constraint -region top:1-$ring_end -pin_names $ring_pins
set_io_pin_constraint -region bottom:[expr {$centre - 3}]-[expr {$centre + 3}] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region bottom:5-[expr {$centre - 5}] -pin_names [get_ports {scan_en scan_in*}]
set_io_pin_constraint -region bottom:[expr {$centre + 5}]-[expr {$queue_x - 2}] -pin_names [get_ports scan_out*]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1

# OUTLINE RECORD
set stream [open $out_dir/floorplan.rpt w]
puts $stream "cell_area_um2 $cell_area"
puts $stream "scan_growth_um2 $scan_growth"
puts $stream "placed_estimate_um2 $placed_area"
puts $stream "tap_estimate_um2 $tap_total"
puts $stream "macro_area_um2 $macro_area"
puts $stream "core_width_um $core_width"
puts $stream "core_height_um $core_height"
puts $stream "die_width_um $die_width"
puts $stream "die_height_um $die_height"
close $stream

save_stage floorplan

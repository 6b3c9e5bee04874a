source $::env(FLOW_DIR)/common.tcl

load_stage pdn
read_mode func
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells */DFFHQx4_*]

# DENSITY
# At a target density of 0.60 the cells filled up to 63.5% of a 10 um bin
# at placement and 79.5% after the tree and repair, and the detailed route's
# slow late rounds sat in the densest bins (run route-2). At 0.45 the densest
# bin holds 50.1%, and placement timing came out no worse (run place-4).
if {$::env(PLACE_EFFORT) eq "full"} {
  # FIRST PASS, PINS BY LOCATION
  # Pins stay in their edge regions and are ordered after a first placement
  # that ignores them.
  global_placement -skip_io -density 0.45
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1
  report_step "place_global: first pass and pins"

  # TIMING-DRIVEN PLACEMENT
  # Routability mode took two thirds of the run time for under 0.4% of
  # overflowed tiles, so congestion is judged from the global route instead.
  global_placement -timing_driven -density 0.45
} else {
  # QUICK PLACEMENT
  # One pass with the floorplan's pins and no timing, for checks that need
  # only a placed netlist.
  global_placement -density 0.45
}

estimate_parasitics -placement
report_step "place_global: placement"

save_stage place_global

source $::env(FLOW_DIR)/common.tcl

# The final layout once it exists, else the placed one
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place_detail"}]
set input [expr {$stage eq "final" ? "$out_dir/final/$design.odb" : "$out_dir/$stage.odb"}]
if {![file isfile $input]} {
  puts "layout_image: FAIL, $input is missing"
  exit 1
}
read_db $input

# The headless image ignores display controls, so it shows the default view.
save_image -width 800 $out_dir/$stage.png

source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/place_detail.odb

# The headless image ignores display controls, so it shows the default view.
save_image -width 800 $out_dir/place_detail.png

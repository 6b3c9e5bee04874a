# Histogram of the rising-edge arrival at every register and macro clock pin
# of clk at SS, on the extraction, counted as the clock tree check counts
# them (from the clock port, with the constraints' 5% late derate).
# Usage: HIST_INPUT=<odb> HIST_SPEF=<spef> [HIST_BIN_PS=10] openroad -exit clock_histogram.tcl

set input $::env(HIST_INPUT)
set spef $::env(HIST_SPEF)
set bin [expr {[info exists ::env(HIST_BIN_PS)] ? $::env(HIST_BIN_PS) : 10.0}]
foreach path [list $input $spef] {
  if {![file exists $path]} {
    puts "clock_histogram: FAIL, $path is missing"
    exit 1
  }
}
source $::env(FLOW_DIR)/common.tcl
read_db $input
read_timing_views SS
set_parasitics
set ::clock_tree_built 1
read_mode func
read_spef $spef

set pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend pins [get_pins [$inst getName]/clk]
  }
}
set counts [dict create]
set seen [dict create]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "clock_histogram: FAIL, no arrival at $name"
    exit 1
  }
  dict incr counts [expr {int(floor($arrival / $bin))}]
}
set total [dict size $seen]
set most [tcl::mathfunc::max {*}[dict values $counts]]
puts "clock_histogram: $total clock pins of clk at SS, bins of $bin ps"
foreach key [lsort -integer [dict keys $counts]] {
  set count [dict get $counts $key]
  set bar [string repeat "#" [expr {int(ceil(50.0 * $count / $most))}]]
  puts [format "%6.0f to %6.0f ps %6d %s" [expr {$key * $bin}] [expr {($key + 1) * $bin}] $count $bar]
}

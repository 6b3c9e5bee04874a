source $::env(FLOW_DIR)/common.tcl

read_db $::env(GATESIM_ODB)
set block [ord::get_db_block]

# The tree builder names its buffers clkbuf_* and clkload*. Without them the
# clock network is ideal.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload)} [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells > 0} {
  set ::clock_tree_built 1
  puts "power: clock tree of $tree_cells cells, propagated"
} else {
  puts "power: no clock tree yet, clock network ideal, so clock power is an estimate"
}

read_timing_views SS
set_parasitics
read_mode func
if {[info exists ::env(GATESIM_SPEF)] && $::env(GATESIM_SPEF) ne ""} {
  read_spef $::env(GATESIM_SPEF)
  puts "power: parasitics from $::env(GATESIM_SPEF)"
} else {
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# ACTIVITY
read_vcd -scope $::env(GATESIM_SCOPE) $::env(GATESIM_VCD)
report_activity_annotation

# POWER
report_power -digits 6
report_power -digits 6 > $::env(GATESIM_REPORT)

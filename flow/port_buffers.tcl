# PORT BUFFERS
# Sign-off wants a buffer between each port and the logic (31 ports met logic
# directly in run full-2). Only ports whose net meets a cell other than a
# buffer get one, placed at that cell: buffer_ports buffered all 306 ports at
# the ports themselves, and those of the north edge then found no row within
# reach of the macro row (DPL-0036). The clocks are left to the tree. The
# legalizer must be set up first (check_placement), or insert_buffer
# crashes. Returns the number of buffers.
proc buffer_ports_at_logic {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$bterm getName] in {clk ring_clk}} { continue }
    set cells {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]]} { lappend cells [$iterm getInst] }
    }
    if {[llength $cells] == 0} { continue }
    lassign [[lindex $cells 0] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${prefix}_$count
    incr count
  }
  return $count
}

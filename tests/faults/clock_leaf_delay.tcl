set database $::env(FAULT_ODB)
# The database is written in place, so it must be the copy's own file, not
# one reached through a link into a shared build folder.
if {[file type $database] eq "link" || [file normalize $database] ne [file join [pwd] $database]} {
  error "[file tail [info script]]: $database lies behind a link, and only a copy's own file may be damaged"
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# FIRST RING FLOP
# The ring clock's tree is walked from its port, breadth first, through
# every cell that is not a register, to the first flop clock pin.
set sink ""
set waiting [list [[$block findBTerm ring_clk] getNet]]
array set seen {}
while {$sink eq "" && [llength $waiting] > 0} {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  if {$net eq "NULL" || [info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set sink $iterm
        break
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend waiting [$output getNet]
      }
    }
  }
}
if {$sink eq ""} {
  error "clock_leaf_delay: no flop found on the ring_clk tree of $database"
}

# DELAY CHAIN IN FRONT OF IT
# Sixteen small buffers add about 350 ps at SS to this one sink, far past
# the skew limit. Their nets have no parasitics in the final SPEF, so the
# delay is the cells' alone.
set flop [$sink getInst]
set leaf [$sink getNet]
lassign [$flop getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set power [$block findNet VDD]
set ground [$block findNet VSS]
$sink disconnect
set previous $leaf
for {set stage 0} {$stage < 16} {incr stage} {
  set buffer [odb::dbInst_create $block $buffer_master fault_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect $power
  [$buffer findITerm VSS] connect $ground
  [$buffer findITerm A] connect $previous
  set next [odb::dbNet_create $block fault_clock_delay_net_$stage]
  [$buffer findITerm Y] connect $next
  set previous $next
}
$sink connect $previous
puts "fault: [$flop getName] clocked through 16 more buffers after net [$leaf getName]"

write_db $database

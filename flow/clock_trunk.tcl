# CLOCK TRUNK
# The trunk of a clock is every net of its tree from the port down to the
# clock gates' clock inputs and the macros' clock buffers: each net that
# drives a tree buffer, a clock gate or a macro clock buffer, above the
# gates. Nets that drive only register or macro clock pins are leaves, and
# nothing below a gate belongs to the trunk. Nets are returned in the order
# of a walk from the ports.
proc clock_trunk_nets {block ports} {
  set trunk {}
  foreach port $ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
      error "clock_trunk_nets: no port $port"
    }
    set pending [list [$term getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set onward {}
      set feeds 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} {
          incr feeds
        } elseif {[regexp {^(BUF|INV|CKINV)} $name] && ![$master isBlock]} {
          incr feeds
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend onward [$output getNet]
          }
        }
      }
      if {$feeds > 0} {
        lappend trunk $net
        lappend pending {*}$onward
      }
    }
  }
  return $trunk
}

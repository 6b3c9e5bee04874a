# NETS NAMED APART FROM INSTANCES
# The tree stage of run full-15 gave each clock repeater's output net the
# repeater's own name (clock_repeater_N). A SPEF node of such a net
# (clock_repeater_N:8) reads as a pin of the instance, so OpenSTA dropped
# those nodes (STA-1652) and timed the 48 nets with broken networks: on
# the final layout clk's latest register read 338.7 ps so, and 351.9 ps
# once the nets were renamed and extracted again. Every net whose name is
# also an instance's takes the suffix _net. Returns the number renamed.
proc name_nets_apart {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet "${name}_net"] ne "NULL"} {
        utl::error FLW 620 "net_names: ${name}_net exists already"
      }
      $net rename "${name}_net"
      incr renamed
    }
  }
  return $renamed
}

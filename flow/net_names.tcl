# NETS NAMED APART FROM INSTANCES
# A SPEF node of a net named like an instance (clock_repeater_N:8) reads
# as a pin of that instance, so OpenSTA drops the node (STA-1652) and times
# the net with a broken network. Every net whose name is also an
# instance's takes the suffix _net. Returns the number renamed.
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

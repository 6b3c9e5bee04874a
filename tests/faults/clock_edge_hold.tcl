set database $::env(FAULT_ODB)
# The database is written in place, so it must be the copy's own file, not
# one reached through a link into a shared build folder.
if {[file type $database] eq "link" || [file normalize $database] ne [file join [pwd] $database]} {
  error "[file tail [info script]]: $database lies behind a link, and only a copy's own file may be damaged"
}
read_db $database
set block [ord::get_db_block]

# CROSSING REGISTER
# The ring bridge's seed registers on clk take their data from ring_clk
# registers, a path whose hold in shift rests on the hold buffers in front
# of the data pin. The first of them, by name, that has such buffers loses
# them: its data pin is joined to the net ahead of the chain.
set names {}
foreach inst [$block getInsts] {
  if {[string match {u_ring_bridge.seed*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set bypassed ""
foreach name [lsort $names] {
  set data [[$block findInst $name] findITerm D]
  set net [$data getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $chain] > 0 && $net ne "NULL"} {
    $data disconnect
    $data connect $net
    set bypassed $name
    break
  }
}
if {$bypassed eq ""} {
  error "clock_edge_hold: no seed register with hold buffers in front of its data pin in $database"
}
puts "fault: $bypassed data pin joined to net [$net getName], ahead of [llength $chain] hold buffers ([join $chain {, }])"

write_db $database

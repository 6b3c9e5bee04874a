set database $::env(FAULT_ODB)
# The database is written in place, so it must be the copy's own file, not
# one reached through a link into a shared build folder.
if {[file type $database] eq "link" || [file normalize $database] ne [file join [pwd] $database]} {
  error "[file tail [info script]]: $database lies behind a link, and only a copy's own file may be damaged"
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# ONE FLOP OUT OF SHIFT
# The first scan flop's SE pin leaves scan_en for a tie-low cell, so in
# shift it loads its D pin and breaks its chain. The chain's SI and QN
# links stay as they are.
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "scan_enable_low: no scan flop in $database"
}
lassign [$flop getLocation] x y
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] fault_scan_enable_tie]
$tie setLocation $x $y
$tie setPlacementStatus PLACED
[$tie findITerm VDD] connect [$block findNet VDD]
[$tie findITerm VSS] connect [$block findNet VSS]
set low [odb::dbNet_create $block fault_scan_enable_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
set old [$enable getNet]
$enable disconnect
$enable connect $low
puts "fault: SE of [$flop getName] moved from [$old getName] to a tie-low cell"

write_db $database

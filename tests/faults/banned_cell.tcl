set database $::env(FAULT_ODB)
# The database is written in place, so it must be the copy's own file, not
# one reached through a link into a shared build folder.
if {[file type $database] eq "link" || [file normalize $database] ne [file join [pwd] $database]} {
  error "[file tail [info script]]: $database lies behind a link, and only a copy's own file may be damaged"
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# ONE BANNED INVERTER
# The first INVx1 takes the footprint and pins of the banned INVxp67.
set banned [$db findMaster INVxp67_ASAP7_75t_R]
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    set victim $inst
    break
  }
}
if {$banned eq "NULL" || $victim eq ""} {
  error "banned_cell: no INVx1 instance or no INVxp67 master in $database"
}
if {![$victim swapMaster $banned]} {
  error "banned_cell: [$victim getName] cannot take [$banned getName]"
}
puts "fault: [$victim getName] is now [$banned getName]"

write_db $database

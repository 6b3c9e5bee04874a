set database $::env(FAULT_ODB)
# The database is written in place, so it must be the copy's own file, not
# one reached through a link into a shared build folder.
if {[file type $database] eq "link" || [file normalize $database] ne [file join [pwd] $database]} {
  error "[file tail [info script]]: $database lies behind a link, and only a copy's own file may be damaged"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# DESCRIPTOR PIN ON THE EAST EDGE
# The pin keeps its layer, size and height, and moves from the west edge to
# the east one.
set bterm [$block findBTerm desc_valid]
set layer ""
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set low [$box yMin]
    set high [$box yMax]
  }
  odb::dbBPin_destroy $bpin
}
if {$layer eq ""} {
  error "pin_off_edge: desc_valid has no pin shape in $database"
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
$bpin setPlacementStatus PLACED
puts "fault: desc_valid moved to the east edge at y [expr {$low / double([$block getDbUnitsPerMicron])}] um"

write_db $database

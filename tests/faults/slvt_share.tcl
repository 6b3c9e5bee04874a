set database $::env(FAULT_ODB)
# The database is written in place, so it must be the copy's own file, not
# one reached through a link into a shared build folder.
if {[file type $database] eq "link" || [file normalize $database] ne [file join [pwd] $database]} {
  error "[file tail [info script]]: $database lies behind a link, and only a copy's own file may be damaged"
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

# CELLS BY FLAVOUR
# Counted as the share check counts them: macros, taps, fill and decaps
# are left out.
set others {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[regexp {_ASAP7_75t_(R|L)$} $name]} {
    lappend others $inst
  }
}
set total [expr {$slvt + [llength $others]}]

# SWAP TO SLVT
# Each swap keeps the footprint and pins, so only the flavour changes. The
# share is taken to 40%, well past the specification's 32%.
set target [expr {int(ceil(0.40 * $total))}]
set swapped 0
foreach inst $others {
  if {$slvt >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
if {$slvt < $target} {
  error "slvt_share: only $slvt of $total cells could be made SLVT"
}
puts [format "fault: %d cells swapped to SLVT, %d of %d (%.1f%%)" $swapped $slvt $total [expr {100.0 * $slvt / $total}]]

write_db $database

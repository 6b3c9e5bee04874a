# The top adds no logic between its ports and the slice's, so the slice's
# constraints for the session's mode and corner apply as the views give
# them.
source $::top_sdc

# DERATES
# Those of the block, from its final SDC. Flat, they apply to the block's
# cells, nets and macros; through the views, only to the top's own drive
# into the slice's pins, since the Liberty arcs carry the slice's and the
# slice's instance is left at 1.0, as the views' constraints ask of a top.
set stream [open $::block_sdc r]
set derates 0
foreach line [split [string map [list "\\\n" " "] [read $stream]] "\n"] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    eval $line
    incr derates
  }
}
close $stream
if {$derates == 0} {
  error "top.sdc: $::block_sdc sets no derate"
}
if {$::top_view eq "abstract"} {
  set_timing_derate -early -cell_delay 1.0 [get_cells u_slice]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_slice]
}

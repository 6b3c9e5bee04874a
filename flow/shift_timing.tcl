# SHIFT MODE IN OPENSTA
# An ICG cell whose SE pin is held at 1 passes no clock edge in OpenSTA, so
# with the shift SDC's case analysis on the scan_en port every register
# behind a clock gate is unclocked: 11 of the 12 scan_in ports had no timed
# path in shift on run full-8's layout. Sign-off times those registers.
#
# shift_case_without_gates holds scan_en's value on every pin that the
# port reaches through buffers and inverters, except the clock gates' SE
# pins, which stay free and so pass the clock as SE at 1 does. Call it with
# the mode's SDC read, in place of its case analysis on the port: it
# removes that and sets the rest, and returns the number of pins held.
proc shift_case_without_gates {value} {
  unset_case_analysis [get_ports scan_en]
  set held 0
  set freed 0
  set front [list [list [get_nets scan_en] $value]]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net level
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
          set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
          set out_level [expr {[get_property $lib_cell is_inverter] ? 1 - $level : $level}]
          lappend next [list [get_nets -of_objects $output] $out_level]
          continue
        }
        if {[string match ICG* $cell] && [get_property $pin lib_pin_name] eq "SE"} {
          incr freed
          continue
        }
        set_case_analysis $level $pin
        incr held
      }
    }
    set front $next
  }
  if {$held == 0 || $freed == 0} {
    error "shift_case_without_gates: scan_en held on $held pins with $freed clock gates left free"
  }
  puts "shift timing: scan_en held at $value on $held pins, $freed clock gates' SE pins left free"
  return $held
}

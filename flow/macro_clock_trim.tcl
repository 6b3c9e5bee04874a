# MACRO CLOCK TRIM
# Sourced by the leakage stage, on the extraction, after its swaps. The
# tree stage hangs each macro's clock buffer on the net whose estimated
# arrival fits, but on run full-7's extraction the two forward-way macros'
# clock came 14.5 ps after the latest register (361.7 against 347.2 ps at
# SS), behind a free group's subtree buffer that its long input wire had
# slowed to 100 ps, and the clock tree check failed on insertion and skew.
# A change of flavour keeps the wires, so the extraction still holds: the
# buffers on a late macro's clock path are made SLVT one at a time from the
# macro upwards (trim_levels at most, gates excluded) until it arrives no
# later than the latest register; an early macro's own buffer is made RVT
# where that keeps it inside the registers' window. A swap that would pull
# any register earlier than the earliest one is undone.

set trim_levels 3
set trim_block [ord::get_db_block]

proc trim_is_macro_pin {pin} {
  return [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Earliest and latest register clock pin of clk, macros left out
proc trim_window {} {
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[trim_is_macro_pin $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc trim_swap {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} {
    return ""
  }
  if {$old eq $flavour} {
    return ""
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stem$flavour] 0]
  return $master
}

proc trim_restore {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

lassign [trim_window] trim_low trim_high
puts [format "macro_clock_trim: registers of clk from %.1f to %.1f ps" $trim_low $trim_high]
set trim_swaps 0
foreach inst [$trim_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  set start $arrival
  if {$arrival > $trim_high} {
    set net [$iterm getNet]
    for {set level 0} {$level < $trim_levels && $arrival > $trim_high} {incr level} {
      set driver [trim_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set old [trim_swap $driver SL]
      if {$old ne ""} {
        if {[lindex [trim_window] 0] < $trim_low} {
          trim_restore $driver $old
          break
        }
        incr trim_swaps
        set arrival [get_property $pin arrival_max_rise]
      }
      set net [[$driver findITerm A] getNet]
    }
  } elseif {$arrival < $trim_low} {
    set driver [trim_driver [$iterm getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set old [trim_swap $driver R]
      if {$old ne ""} {
        if {[get_property $pin arrival_max_rise] > $trim_high} {
          trim_restore $driver $old
        } else {
          incr trim_swaps
          set arrival [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  puts [format "macro_clock_trim: %s %.1f ps, now %.1f ps" [$inst getName] $start $arrival]
}
puts "macro_clock_trim: $trim_swaps buffers changed flavour"

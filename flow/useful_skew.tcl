# USEFUL SKEW
# Registers that miss setup on the extraction, with their clock well ahead
# of the launching macro or register, are clocked later: each leaf net's
# missing registers get a buffer of their own on the leaf, one more while
# the worst of them misses, within the margins of the paths that they
# launch and of the hold into them. In run full-17 the leakage stage ended
# at -29.5 ps at SS on 18 registers of u_flow_table's cycle 5, clocked at
# 257 ps against 289 ps at the key memory whose compare they capture.
# Returns the number of buffers.
proc useful_skew {label margin_ps step_ps buffer_cell max_buffers} {
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell eq "" || ![string match *DF* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }

  dict for {leaf names} $leaves {
    set names [lsort -unique $names]
    set net_name $leaf
    for {set round 1} {$round <= $max_buffers} {incr round} {
      # Worst setup into, setup out of and hold into the registers
      set setup_in 1e9
      set setup_out 1e9
      set hold_in 1e9
      foreach name $names {
        set cell [get_cells -of_objects [get_pins $name]]
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
          if {[get_property $pin lib_pin_name] eq "CLK"} {
            continue
          }
          set setup_in [expr {min($setup_in, [get_property $pin slack_max])}]
          set hold_in [expr {min($hold_in, [get_property $pin slack_min])}]
        }
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
          set setup_out [expr {min($setup_out, [get_property $pin slack_max])}]
        }
      }
      if {$setup_in >= $margin_ps} {
        break
      }
      # Hold repair follows, and a buffer adds less at FF than at SS
      if {$setup_out < $step_ps + $margin_ps || $hold_in < $margin_ps} {
        puts [format "%s: useful skew stops on %s: %d registers, setup in %.1f, out %.1f, hold in %.1f ps" \
          $label $leaf [llength $names] $setup_in $setup_out $hold_in]
        break
      }
      set x 0
      set y 0
      foreach name $names {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
      }
      set location [list [expr {$x / [llength $names] / double($dbu)}] [expr {$y / [llength $names] / double($dbu)}]]
      incr count
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins [get_pins $names] \
        -location $location -buffer_name useful_skew_buffer_$count -net_name useful_skew_net_$count
      set net_name [get_full_name [get_nets -of_objects [get_pins [lindex $names 0]]]]
      puts [format "%s: useful skew on %s, %d registers, buffer %d: setup in %.1f, out %.1f, hold in %.1f ps before" \
        $label $leaf [llength $names] $round $setup_in $setup_out $hold_in]
    }
  }
  return $count
}

# SETUP BY FLAVOUR
# Sourced by the leakage and setup swap stages, on an extraction of the
# routed database. A change of flavour keeps the footprint, the pins and
# every wire, so the extraction still holds after it and no route follows.
#
# Each round takes the worst paths under the margin at SS and makes every
# RVT or LVT cell on their data part SLVT; clock-tree cells and macros keep
# their flavour. A round that leaves hold at FF under the hold margin and
# worse than it found it, at the worst endpoint or in total, is undone, and
# the rounds stop. A hold miss that a round did not cause does not stop it:
# in run full-10 an address input of a macro read -0.8 ps at FF before any
# swap, and the first round was undone with setup still at -6.6 ps.
# Returns the number of cells swapped.
proc setup_by_flavour {label margin_ps hold_margin_ps} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {
    set hold_before [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set hold_total_before [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]
    set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    if {$worst >= $margin_ps} {
      break
    }
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set clock_cell 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
        }
        set master [[$inst getMaster] getName]
        if {$clock_cell || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
          continue
        }
        dict set names $name $master
      }
    }
    if {[dict size $names] == 0} {
      break
    }
    dict for {name master} $names {
      regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem
      replace_cell [get_cells $name] [lindex [get_lib_cells */${stem}SL] 0]
    }
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set hold_total [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]
    set after [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    if {$hold < $hold_margin_ps && ($hold < $hold_before - 0.05 || $hold_total < $hold_total_before - 0.05)} {
      dict for {name master} $names {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      puts [format "%s: round %d undone, hold %.1f ps at FF (%.1f ps before it)" $label $round $hold $hold_before]
      break
    }
    incr swapped [dict size $names]
    puts [format "%s: round %d, %d cells made SLVT, setup %.1f ps at SS, hold %.1f ps at FF" $label $round [dict size $names] $after $hold]
  }
  return $swapped
}

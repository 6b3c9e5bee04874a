# WORST PATHS BY UNIT
# Units are the top-level instance names that lead each register's path, so
# a group shows which pipeline step or link misses. Inside the flow table the
# sub-unit comes from the register's name: its own modules by instance, and
# the pipeline registers by the cycle in their name (2 and 3 front, 4 lookup,
# 5 update, 6 write), so that lookup -> update is the lookup cycle and
# update -> write the update loop.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_flow_table[./](.*)$} $name -> inner]} {
    switch -regexp -- $inner {
      {^u_stash|^stash_} { return "table.stash" }
      {^u_engine} { return "table.engine" }
      {^u_tracker} { return "table.tracker" }
      {^u_sweeper} { return "table.sweeper" }
      {^u_arbiter} { return "table.arbiter" }
      {^u_(key|fwd|rev)_way} { return "table.memory" }
    }
    if {[regexp {^[A-Za-z0-9_]*?([2-6])(\\?\[|\$|/)} $inner -> cycle]} {
      return "table.[lindex {- - front front lookup update write} $cycle]"
    }
    return "table"
  }
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([A-Za-z]+_[A-Za-z]+)} $name -> unit]} {
    return "top:$unit"
  }
  return "top"
}

proc report_units {file count} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0 [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    if {$slack < 0} {
      dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
    }
  }
  set stream [open $file w]
  puts $stream [format "%-60s %10s %8s  %s" "start unit -> end unit" "worst ps" "failing" "worst path"]
  foreach {key value} $groups {
    lassign $value slack failing start end
    puts $stream [format "%-60s %10.1f %8d  %s -> %s" $key $slack $failing $start $end]
  }
  close $stream
}

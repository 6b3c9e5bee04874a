# ROUTE OF THE ECO ROUND
# Pin access is computed again only for the pins of touched nets. In run
# eco-1 the router stopped with DRT-1231 (no access point) on the scan input
# of a stash register whose net the round had not touched. In run full-16 a
# second route in the same session, with that pin's net unrouted, began
# with the stopped route's 202 violations and kept the same 202 through 20
# rounds, and so did further routes after every net that the report named
# had lost its wires. So the session lists each such pin's net in the
# access file and stops (FLW 407), and a new session (ECO_ROUTE_INPUT set)
# reads the database saved before the route, removes the wires of every
# listed net and routes again; the stage allows five such sessions.
if {[info exists ::env(ECO_ROUTE_INPUT)]} {
  source $::env(FLOW_DIR)/common.tcl
  set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$out_dir/eco.odb"}]
  set drc_report [file rootname $output].drc.rpt
  file delete -force $output $drc_report
  read_db $::env(ECO_ROUTE_INPUT)
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]
  set route_needed 1
}
set access_file [file rootname $output].access.txt
if {[file isfile $access_file]} {
  set stream [open $access_file r]
  set listed [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 408 "eco: $access_file names net $name, which is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [llength $listed] nets from $access_file removed"
}
if {!$route_needed} {
  puts "eco: nothing changed, no route"
}

# The router's error carries only its code, so the pins are read from a copy
# of its messages.
if {$route_needed} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
  set copy [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$copy"]
    if {[llength $pins] == 0} {
      utl::error FLW 405 "eco: detailed route stopped: [lindex [split $message \n] 0]"
    }
    set stream [open $access_file a]
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 406 "eco: DRT-1231 names $pin, which is not in the design"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts $stream [$net getName]
      puts "eco: no access point at $pin, net [$net getName] listed in $access_file"
    }
    close $stream
    utl::error FLW 407 "eco: detailed route stopped on a pin without access point, route again in a new session"
  }
}
set violations 0
if {[file isfile $drc_report]} {
  set stream [open $drc_report r]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $stream
}
puts "eco: routed, $violations violations"

# FILL AND SUPPLIES
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER*_ASAP7_75t_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $output
if {![file isfile $output] || [file size $output] == 0} {
  utl::error FLW 402 "eco: $output was not written"
}
if {$violations > 0} {
  utl::error FLW 403 "eco: $violations routing violations left, see $drc_report"
}
# design_is_routed stopped here with "invalid command name" (run eco-4), so
# the wires are counted as the final stage counts them.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 404 "eco: $unrouted nets left unrouted in $output"
}

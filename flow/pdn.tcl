source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/scan_swap.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row and straps on M9, so that M3 to M7 stay
# for signals. The M9 pitch of 10.8 um puts a strap of each net across every
# macro, the narrowest being 16.7 um wide.
# The core grid has no M8. Horizontal M8 over the horizontal rails would be
# the first strap layer above them and never crosses them, so pdngen takes
# every rail for an unconnected channel and stops (PDN-0179). Straps of
# 0.288 um between the rails stopped it the same way.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 4.4 -pitch 10.8 -offset 2.7

# VIA STACKS
# Each stack from M9 to the rails is two cuts wide, to leave vertical tracks
# free on M3, M5 and M7. A cut pitch of 0.114 um meets the V6 and V8 spacing
# rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# MACRO GRID
# The macros' supply pins are horizontal M4 stripes, 0.096 um wide, VSS at a
# 0.768 um pitch from the macro's bottom edge and VDD 0.384 um above each.
# They are reached by stacks from the M9 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2.16 2.16 2.16 2.16} -starts_with GROUND
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2

# M8 OVER THE MACROS
# Straps 0.48 um wide at a 5.376 um pitch tie the M9 straps together across
# each macro. Each one is centred on an M4 stripe of its own net, so the
# stacks from M9 to the stripes of the other net pass 0.096 um clear of it.
# pdngen counts a macro grid's offset from 0.24 um below the macro, so an
# offset of 0.816 puts the first VSS strap on the stripe at 0.048 um, and the
# VDD straps 2.688 um above them on VDD stripes.
add_pdn_stripe -grid macros -layer M8 -width 0.48 -spacing 2.208 -pitch 5.376 -offset 0.816
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# STACKS CLEAR OF THE PIN EDGES
# The macros' signal pins are M4 stubs along one edge. Where an M9 strap
# crosses that edge, its stacks to the M4 stripes stand beside the pins, one
# every 0.768 um up the whole edge, and block the pins' escapes on M4 to M7:
# the first detailed route (run full-1) ended with all its violations along
# the key_way0 pin edge, under the strap at x = 128.56 um. Stack shapes (vias
# and their landing pads, narrower than 0.3 um) whose centre lies within
# 2.5 um of a pin edge are removed; every macro keeps stacks of both nets
# further in, which the count below checks. The M8 and M9 straps stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(2.5 * $dbu)}]
set narrow [expr {round(0.3 * $dbu)}]
set macro_windows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr left } else { incr right }
  }
  set edge [expr {$left >= $right ? [$box xMin] : [$box xMax]}]
  lappend macro_windows [list $inst $edge [$box yMin] [$box yMax]]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      # A stack's M8-to-M9 via can be 1.0 um wide along the strap and lower
      # than 0.3 um; left alone under the strap, its M8 enclosure is below the
      # minimum area (M8.A.1, 42 markers in run full-2), so it goes too. The
      # M8 straps' own vias are 0.48 um high and stay.
      set lone_via 0
      if {[$shape isVia] && [$shape yMax] - [$shape yMin] < $narrow} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set lone_via [expr {[[$via getBottomLayer] getName] eq "M8"}]
      }
      if {!$lone_via && [$shape xMax] - [$shape xMin] >= $narrow} { continue }
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M1 M2 M4 M9}} { continue }
      set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach window $macro_windows {
        lassign $window inst edge y_min y_max
        if {$centre_y >= $y_min && $centre_y <= $y_max && abs($centre_x - $edge) <= $clearance} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed stack shapes removed beside macro pin edges"

# Each macro must keep M4-to-M5 vias of both nets over it.
set failed 0
foreach window $macro_windows {
  set inst [lindex $window 0]
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set kept 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { continue }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M4"} { continue }
        set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} { incr kept }
      }
    }
    puts "pdn: [$inst getName] keeps $kept $net_name stacks"
    if {$kept == 0} { set failed 1 }
  }
}
if {$failed} {
  puts "pdn: FAIL, a macro has lost every stack of a supply"
  exit 1
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn

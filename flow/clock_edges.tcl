source $::env(FLOW_DIR)/shift_timing.tcl

# CLOCK EDGES
# The constraints drive each clock port with a BUFx4, and a chip may drive
# it with a sharper edge, up to an ideal one. Paths between clk and
# ring_clk share no part of the tree, so their hold in shift moves with the
# edge at each port (-3.1 ps at FF with an ideal edge on run full-11's
# layout, where the BUFx4 read +3.1 ps). From the clock tree on, the stages
# read each mode with the range: late arrivals from the BUFx4, early ones
# from an ideal edge, so that repair closes both ends at once. The text of
# the constraints is read with that one line changed. It must be the
# session's first reading of a mode: an input transition does not replace
# a driving cell that an earlier reading set.
proc read_mode_range {mode} {
  set path $::env(CONSTRAINTS_DIR)/$mode.sdc
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set line "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports {clk ring_clk}\]"
  set range "set_driving_cell -max -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports {clk ring_clk}\]\nset_input_transition -min 0 \[get_ports {clk ring_clk}\]"
  set count [regsub -all -line "^[string map {[ \\[ ] \\] \{ \\\{ \} \\\} . \\. * \\*} $line]\$" $text [string map {\\ \\\\ & \\&} $range] text]
  if {$count != 1} {
    error "read_mode_range: $path drives the clock ports $count times with the line '$line', expected once"
  }
  # In shift the port budgets' reference registers are chosen as the
  # constraints are read. With scan_en held at the port, every register
  # behind a clock gate is unclocked at that moment (flow/shift_timing.tcl),
  # so the budgets counted from the mean of the ungated registers alone:
  # on run full-15's layout the reference for scan_out[0] at FF arrived
  # 11.1 ps before sign-off's, and output hold read +10.4 ps against
  # sign-off's -0.7. The value is put on the pins behind the port instead,
  # before the budgets are set.
  if {$mode eq "shift"} {
    set line {set_case_analysis 1 [get_ports scan_en]}
    set count [regsub -all -line "^[string map {[ \\[ ] \\] . \\.} $line]\$" $text "shift_case_without_gates 1" text]
    if {$count != 1} {
      error "read_mode_range: $path holds scan_en $count times with the line '$line', expected once"
    }
  }
  set copy [file join $::env(OUT_DIR) "$mode.range.[pid].sdc"]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_sdc $copy
  file delete $copy
}

# Reads the constraints of CASE_MODE with the clock edge range, for the
# check cases: constraints whose clock ports lack the BUFx4 line must stop it.
source $::env(FLOW_DIR)/clock_edges.tcl
read_mode_range $::env(CASE_MODE)

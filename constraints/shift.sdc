# Times in ps and loads in fF, as the ASAP7 Liberty gives them

# CLOCKS
# The tester drives both clock ports at 100 MHz in phase, so paths between
# the two domains (the lockup latch) are timed as ordinary paths.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
# The two clock ports may arrive up to 40 ps apart either way, and
# paths between the clocks share no part of the tree.
set_clock_uncertainty -hold 50 -from [get_clocks ring_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 50 -from [get_clocks clk] -to [get_clocks ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n ring_id* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {desc_valid desc_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports rec_ready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ring_in_valid ring_in_data*}]
set_load 2 [get_ports desc_ready]
set_load 10 [get_ports {rec_valid rec_data*}]
set_load 2 [get_ports {ring_out_valid ring_out_data*}]
set_load 2 [get_ports scan_out*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their delays get 10%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT BUDGETS
# Every port is taken at a fifth of the tester period against the core clock,
# and the ring ports against the ring clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {desc_valid desc_data* rec_ready scan_in*}]
set core_outputs [get_ports {desc_ready rec_valid rec_data* scan_out*}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
# Each reset enters through its own two-flop synchronizer. One core cycle
# bounds the wire to the first stage, and hold is meaningless there. The
# zero input delay only gives the bound a start.
set crossing_bound 1000
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

`verilator_config

// Only the nets of the netlist's module. The insides of cells and macros stay
// out, and vcd_pins.py gives each cell pin its net's code.
tracing_off -scope "power_top*"
tracing_on -scope "power_top.bench.dut*"
tracing_off -file "*/cells.v"
tracing_off -file "*/cells_extra.v"
tracing_off -file "*/models/*"

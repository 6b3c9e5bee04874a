`verilator_config

// Only the nets of the netlist's module. The insides of cells and macros stay
// out, and vcd_pins.py gives each cell pin its net's code.
tracing_off -scope "power_top*"
tracing_on -scope "power_top.bench.dut*"
tracing_off -file "*/cells.v"
tracing_off -file "*/cells_extra.v"
tracing_off -file "*/models/*"
tracing_off -file "*/macros_hold.v"

// With tracing on, Verilator 5.046 stops with an internal error in V3Localize
// at the bench's clock generator. Marking the bench clock public avoids it and
// changes nothing in the bench.
public_flat_rd -module "fpe_tb" -var "clk"

include = "signoff/fulvetta_fpe.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/synth/fulvetta_fpe.v"
odb = "build/flow/final/fulvetta_fpe.odb"
gds = "build/flow/final/fulvetta_fpe.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS OUTSIDE THE LOCKED BUDGETS
# The strap, the scan ports and the clocks in func, and every port in shift,
# where the tester drives and samples each pin 2 ns from the edge.

[[timing.port]]
name = "ring_id*"
modes = ["func"]
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the core flops and the ring_clk tail of scan chain 0"

# POWER
# The load window of the workload run gives full-load power; the idle window
# is read by the project's own idle-to-full ratio script.

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

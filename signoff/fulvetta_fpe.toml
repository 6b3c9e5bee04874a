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

include = "signoff/fulvetta_fpe.limits.toml"
design = "design.json"
patience = 6

# The final folder: "final" for the routed design (signoff run ... -D
# final=NAME for another folder under build/flow).
[vars]
final = "final"

[files]
synth = "build/flow/synth/fulvetta_fpe.v"
odb = "build/flow/$final/fulvetta_fpe.odb"
gds = "build/flow/$final/fulvetta_fpe.gds"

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

[[allow]]
what = "unread_input"
names = ["desc_data[169]", "desc_data[171]", "desc_data[172]", "desc_data[173]", "desc_data[174]", "desc_data[175]", "desc_data[176]", "desc_data[177]", "desc_data[178]", "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]"]
reason = "the descriptor format of the interface specification uses only FIN and RST of the TCP flags and ignores the reserved bits 176 to 191"
# CLOCK-DOMAIN CROSSINGS
# The design plan, clocks and resets: each reset passes a two-flop
# synchronizer on its own clock, and the ring and core clocks meet only in
# three four-phase handshakes with held data.

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core_sync.stage1"]
modes = ["func"]
reason = "the core reset's two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync.u_ring_sync.stage1"]
modes = ["func"]
reason = "the ring reset's two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.fetch_request", "u_ring_bridge.snapshot_request", "u_ring_bridge.update_acknowledge", "u_ring_node.fetch_acknowledge", "u_ring_node.snapshot_acknowledge", "u_ring_node.update_request"]
reason = "request and acknowledge of the three four-phase handshakes, each into a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.snapshot_data", "u_ring_bridge.snapshot_index"]
to = ["u_ring_node.counter_copy", "u_ring_node.stash_level_copy"]
reason = "counter snapshot word and its counter index, loaded together by the core as snapshot_request rises and reset by neither reset, so they hold from that rise until the next snapshot starts after the fetch, across a core reset too, and are taken by the ring node on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.update_data"]
to = ["u_ring_bridge.age_enable", "u_ring_bridge.timeout"]
reason = "CONTROL and TIMEOUT writes, held by the ring node while update_request is high and taken by the bridge on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.fetch_data"]
to = ["u_ring_bridge.age_enable", "u_ring_bridge.seed0", "u_ring_bridge.seed1", "u_ring_bridge.timeout"]
reason = "configuration fetched after a core reset, held by the ring node while fetch_acknowledge is high and taken by the bridge on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "the ring_clk tail of scan chain 0 drives scan_out[0], which the tester reads only in shift, where both clocks run in phase; in func the port carries no data. The stitch orders by location, so the tail flop changes with the layout (u_ring_node.timeout[4] in run full-3, u_ring_node.counter_copy[160] in run full-4), and the entry names the ring node's registers"

# POWER
# The load window of the workload run gives full-load power; the idle window
# is read by the project's own idle-to-full ratio script.

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# HAND-OFF VIEWS
# make views writes them from the final folder; the abstract, the Liberty
# pair (max and min library) and the top constraints of each mode and
# corner are committed under views/.

[[rebuilt]]
committed = "views/fulvetta_fpe.lef"
built = "build/flow/views/fulvetta_fpe.lef"

[[rebuilt]]
committed = "views/fulvetta_fpe_SS_max.lib"
built = "build/flow/views/fulvetta_fpe_SS_max.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_SS_min.lib"
built = "build/flow/views/fulvetta_fpe_SS_min.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_SS.sdc"
built = "build/flow/views/fulvetta_fpe_SS.sdc"

[[rebuilt]]
committed = "views/fulvetta_fpe_FF_max.lib"
built = "build/flow/views/fulvetta_fpe_FF_max.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_FF_min.lib"
built = "build/flow/views/fulvetta_fpe_FF_min.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_FF.sdc"
built = "build/flow/views/fulvetta_fpe_FF.sdc"

[[rebuilt]]
committed = "views/fulvetta_fpe_shift_SS_max.lib"
built = "build/flow/views/fulvetta_fpe_shift_SS_max.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_shift_SS_min.lib"
built = "build/flow/views/fulvetta_fpe_shift_SS_min.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_shift_SS.sdc"
built = "build/flow/views/fulvetta_fpe_shift_SS.sdc"

[[rebuilt]]
committed = "views/fulvetta_fpe_shift_FF_max.lib"
built = "build/flow/views/fulvetta_fpe_shift_FF_max.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_shift_FF_min.lib"
built = "build/flow/views/fulvetta_fpe_shift_FF_min.lib"

[[rebuilt]]
committed = "views/fulvetta_fpe_shift_FF.sdc"
built = "build/flow/views/fulvetta_fpe_shift_FF.sdc"

# FAULTS OF THE OWN CHECKS
# Each own check runs alone through its own-check-* target on the final
# folder. The odb faults damage the copy's final database before the check.

[[fault]]
name = "banned_cell"
build = "FAULT_ODB=build/flow/$final/fulvetta_fpe.odb openroad -exit -no_init -no_splash tests/faults/banned_cell.tcl"
command = "make own-check-cells FINAL_NAME=$final"
says = "INVxp67_ASAP7_75t_R banned (1)"
needs = ["build/flow/$final/fulvetta_fpe.odb"]

[[fault]]
name = "slvt_share"
build = "FAULT_ODB=build/flow/$final/fulvetta_fpe.odb openroad -exit -no_init -no_splash tests/faults/slvt_share.tcl"
command = "make own-check-vt FINAL_NAME=$final"
says = "check_vt: FAIL"
needs = ["build/flow/$final/fulvetta_fpe.odb"]

[[fault]]
name = "pin_off_edge"
build = "FAULT_ODB=build/flow/$final/fulvetta_fpe.odb openroad -exit -no_init -no_splash tests/faults/pin_off_edge.tcl"
command = "make own-check-floorplan FINAL_NAME=$final"
says = "pin desc_valid is on the east edge"
needs = ["build/flow/$final/fulvetta_fpe.odb"]

[[fault]]
name = "clock_leaf_delay"
build = "FAULT_ODB=build/flow/$final/fulvetta_fpe.odb openroad -exit -no_init -no_splash tests/faults/clock_leaf_delay.tcl"
command = "make own-check-clock-tree FINAL_NAME=$final"
says = "FAIL ring_clk skew over the limit"
needs = ["build/flow/$final/fulvetta_fpe.odb", "build/flow/$final/fulvetta_fpe.spef", "build/lib/*"]

[[fault]]
name = "clock_edge_hold"
build = "FAULT_ODB=build/flow/$final/fulvetta_fpe.odb openroad -exit -no_init -no_splash tests/faults/clock_edge_hold.tcl"
command = "make own-check-clock-edge FINAL_NAME=$final"
says = "CLOCK EDGE FAIL"
needs = ["build/flow/$final/fulvetta_fpe.odb", "build/flow/$final/fulvetta_fpe.spef", "build/lib/*"]

[[fault]]
name = "scan_enable_low"
build = "FAULT_ODB=build/flow/$final/fulvetta_fpe.odb openroad -exit -no_init -no_splash tests/faults/scan_enable_low.tcl"
command = "make own-check-scan FINAL_NAME=$final"
says = "SCAN SHIFT FAIL: 1 of 12 chains"
needs = ["build/flow/$final/fulvetta_fpe.odb", "build/lib/*"]

[[fault]]
patch = "tests/faults/idle_window_busy.patch"
command = "make own-check-power FINAL_NAME=$final"
says = "POWER RATIO FAIL: standard-cell idle"
needs = ["build/flow/$final/fulvetta_fpe.odb", "build/flow/$final/fulvetta_fpe.spef", "build/lib/*"]

[[fault]]
name = "views_1_0"
build = "sh tests/faults/views_1_0.sh"
command = "make own-check-top"
says = "more slack than flat"
needs = ["build/flow/views/*", "build/lib/*"]

[[fault]]
patch = "tests/faults/slot_phase_reset.patch"
command = "make own-check-reset"
says = "desc_ready unknown"

# The bench's bound of nine cycles from acceptance to the record write
[[fault]]
patch = "tests/faults/latency_bound.patch"
fails = "bench"

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[goal]]
figure = "bench_mdesc_per_s"
min = 500

# Floorplan fixed at RTL freeze: a rectangle of aspect 1.6:1 at 54%
# utilization, which the specification derives as a die of 282.420 x
# 176.580 um (49,870 um2). The bounds allow half a percent for the site and
# track grid.
[[goal]]
figure = "die_area_um2"
min = 49620
max = 50120

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608

kind = "block"
kit = "asap7"

# twice the top estimate of 15,000 cells of its own
cells = 30000

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.033]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# each budget holds for the port's ready too
[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the 3% drop is shared, 2% here and 1% in each lane
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 2.5

# 16 box tests per cycle with four testers per lane
[[goal]]
figure = "bench_box_tests_per_cycle"
min = 15.2

# the outline fixed at RTL freeze: 397.44 x 248.40 um, 1.6:1 round the lane array
[[goal]]
figure = "die_area_um2"
max = 98725

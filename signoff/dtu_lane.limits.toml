kind = "block"
kit = "asap7"

# twice the lane estimate of 26,000 cells
cells = 52000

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

# the 3% drop is shared, 1% here and 2% at dtu_top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_32x46 = 0.6
fakeregfile_64x64 = 1.0
fakeregfile_128x64 = 1.3

# the outline fixed at RTL freeze: 155.52 x 103.68 um, 1.5:1 at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16125

include = "signoff/dtu_lane.limits.toml"
design = "designs/dtu_lane.json"

# the ECO revision's layout; -D layout=build/dtu_lane reads the base revision against the same limits
[vars]
layout = "build/eco/dtu_lane"

[files]
synth = "build/dtu_lane/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["eco/dtu_lane/dtu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/dtu_lane/dtu_lane_shift.sdc"]

# hold uncertainty of the ECO revision, twice the base's
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.033]

[frozen]
start = "build/dtu_lane/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO revision only adds and resizes cells on the base revision's routed database; its clock tree, memories, outline and pins stay as they are"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# fixed fields of the candidate word
[[allow]]
what = "constant_output"
names = ["cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]", "cand_data[5]", "cand_data[6]", "cand_data[7]", "cand_data[8]", "cand_data[9]", "cand_data[10]", "cand_data[11]", "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[16]", "cand_data[17]", "cand_data[18]", "cand_data[63]"]
reason = "every candidate and status word has its half-valid bit (63) set and its low 19 bits zero, so the output register keeps only the other 44 bits"

[[allow]]
what = "unread_input"
names = ["disp_data[134]", "disp_data[135]", "disp_data[136]", "disp_data[137]"]
reason = "a grid word holds 60 bits; the top four bits of the second word of a grid transfer are never stored, while those of the first word carry ray state"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# the lane is tested where it stands, in the top's bench, which also needs the top's memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the lane's own budgets, 40% of the period on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# setup closed at SS, hold at every corner with the ECO's uncertainty
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# no cell of the base revision is removed, and at most 2% of them move
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0

include = "signoff/dtu_top.limits.toml"
design = "designs/dtu_top.json"
patience = 4

# the ECO revision's layouts; -D layout=build/dtu_top -D lane=build/dtu_lane reads the base revision
[vars]
layout = "build/eco/dtu_top"
lane = "build/eco/dtu_lane"

[files]
synth = "build/dtu_top/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["eco/dtu_top/dtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/dtu_top/dtu_top_shift.sdc"]

[[macro]]
name = "dtu_lane"
lef = "$lane/views/dtu_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/dtu_lane_slow.lib", typical = "$lane/views/dtu_lane_typical.lib", fast = "$lane/views/dtu_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]", "cand_data[5]", "cand_data[6]", "cand_data[7]", "cand_data[8]", "cand_data[9]", "cand_data[10]", "cand_data[11]", "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[16]", "cand_data[17]", "cand_data[18]", "cand_data[64]", "cand_data[65]", "cand_data[66]", "cand_data[67]", "cand_data[68]", "cand_data[69]", "cand_data[70]", "cand_data[71]", "cand_data[72]", "cand_data[73]", "cand_data[74]", "cand_data[75]", "cand_data[76]", "cand_data[77]", "cand_data[78]", "cand_data[79]", "cand_data[80]", "cand_data[81]", "cand_data[82]"]
reason = "bits 18 to 0 of each 64-bit half of a candidate or status word are zero by the candidate and status formats of the specification, so the output registers keep only the other bits"

[[allow]]
what = "unread_input"
names = ["tri_data[312]", "tri_data[313]", "tri_data[314]", "tri_data[315]", "tri_data[316]", "tri_data[317]", "tri_data[318]", "tri_data[319]"]
reason = "bits 319 to 312 of a triangle record are zero by the record format of the specification, and a configuration packet's bits 319 to 23 are zero too, so no register stores them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops before it reaches any other register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# scan ports in func, and the functional ports in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# hold uncertainty of the ECO revision, twice the base's
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.033]

[frozen]
start = "build/dtu_top/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO revision only adds and resizes cells on the base revision's routed database; its clock tree, memories, lanes, outline and pins stay as they are"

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

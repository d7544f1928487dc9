include = "signoff/dtu_top.limits.toml"
design = "designs/dtu_top.json"
patience = 4

[files]
synth = "build/dtu_top/synth.v"
odb = "build/dtu_top/final.odb"
gds = "build/dtu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtu_top_shift.sdc"]

[[macro]]
name = "dtu_lane"
lef = "build/dtu_lane/views/dtu_lane.lef"
gds = "build/dtu_lane/final.gds"
lib = { slow = "build/dtu_lane/views/dtu_lane_slow.lib", typical = "build/dtu_lane/views/dtu_lane_typical.lib", fast = "build/dtu_lane/views/dtu_lane_fast.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops before it reaches any other register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are on a chain like every other flop, and rst_n is held inactive by the tester"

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

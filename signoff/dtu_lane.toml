include = "signoff/dtu_lane.limits.toml"
design = "designs/dtu_lane.json"

[files]
synth = "build/dtu_lane/synth.v"
odb = "build/dtu_lane/final.odb"
gds = "build/dtu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dtu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtu_lane_shift.sdc"]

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

include = "signoff/chest_lane.limits.toml"
design = "designs/chest_lane.json"

[files]
synth = "build/chest_lane/results/asap7/chest_lane/base/1_2_yosys.v"
def = "build/chest_lane/results/asap7/chest_lane/base/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/chest_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# lane ports carry the lane's share of each cycle, derived in the plan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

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

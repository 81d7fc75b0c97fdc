include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "designs/chest.json"
patience = 3

[files]
synth = "build/chest/results/asap7/chest/base/1_2_yosys.v"
def = "build/chest/results/asap7/chest/base/6_final.def"
gds = "build/chest/results/asap7/chest/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chest.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "chest_lane"
lef = "build/chest_lane/abstract/chest_lane.lef"
gds = "build/chest_lane/results/asap7/chest_lane/base/6_final.gds"
lib = { slow = "build/chest_lane/abstract/chest_lane_slow.lib", typical = "build/chest_lane/abstract/chest_lane_typical.lib", fast = "build/chest_lane/abstract/chest_lane_fast.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan flip-flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement, through the lanes' chains"

include = "signoff/chest_lane.limits.toml"
design = "designs/chest_lane.json"

[files]
synth = "build/chest_lane/results/asap7/chest_lane/base/1_2_yosys.v"
def = "build/chest_lane/results/asap7/chest_lane/base/6_final.def"
gds = "build/chest_lane/results/asap7/chest_lane/base/6_final.gds"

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
load_ff = 45

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 45

# scan flip-flops and chains are added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["dsc_data[25]", "dsc_data[26]", "dsc_data[27]", "dsc_data[28]", "dsc_data[29]", "dsc_data[30]", "dsc_data[31]", "dsc_data[32]", "dsc_data[33]", "dsc_data[34]", "dsc_data[35]", "dsc_data[36]", "dsc_data[37]", "dsc_data[38]", "dsc_data[39]", "dsc_data[40]", "dsc_data[41]", "dsc_data[42]", "dsc_data[43]", "dsc_data[44]", "dsc_data[45]", "dsc_data[46]", "dsc_data[47]", "dsc_data[48]", "dsc_data[49]", "dsc_data[50]", "dsc_data[51]", "dsc_data[52]", "dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]", "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]"]
reason = "the descriptor's reserved and tag bits reach every lane for later revisions; this revision reads bits 24 to 0"

# release 1.2: lane power at the locked workload, and a smaller outline than
# release 1.1's 24,358 um2
[[goal]]
figure = "power_mw"
max = 51.5

[[goal]]
figure = "die_area_um2"
max = 24000

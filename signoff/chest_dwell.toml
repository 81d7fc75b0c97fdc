include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "designs/chest_dwell.json"
patience = 3
# axil_clk is divided from clk outside the block and rises with every second
# edge of clk, so paths between the two are timed together
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/dwell/chest/synth/1_2_yosys.v"
def = "build/dwell/chest/results/asap7/chest/dwell/6_final.def"
gds = "build/dwell/chest/results/asap7/chest/dwell/6_final.gds"

# The ECO starts from the routed base top, whose clock tree, pins, outline
# and lane places the architecture freezes. The placement of every base cell
# is held, except for the repair buffers that the ECO sweeps.
[frozen]
start = "build/chest/results/asap7/chest/base/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["hold*", "rebuffer*", "load_slew*"]
reason = "the presence flags reach lane_present through the new mask gates, which leaves some hold, repair and slew buffers of their old paths without loads, and they are removed or moved a site by legalization"

# at most 150 cells added or moved, as the architecture allows the top
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150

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
lef = "build/dwell/chest_lane/abstract/chest_lane.lef"
gds = "build/dwell/chest_lane/results/asap7/chest_lane/dwell/6_final.gds"
lib = { slow = "build/dwell/chest_lane/abstract/chest_lane_slow.lib", typical = "build/dwell/chest_lane/abstract/chest_lane_typical.lib", fast = "build/dwell/chest_lane/abstract/chest_lane_fast.lib" }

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
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement, through the lanes' chains, whose scan inputs the RTL ties to 0"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where top chain 0 passes from axil_clk registers to clk registers, added with the scan chains"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite access completes with OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# each reset enters through a two-stage synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core_sync.sync_stage1", "u_reset_sync.u_core_sync.sync_stage2"]
modes = ["func"]
reason = "asynchronous reset input, released through two clk stages"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_reset_sync.u_axil_sync.sync_stage1", "u_reset_sync.u_axil_sync.sync_stage2"]
modes = ["func"]
reason = "asynchronous reset input, released through two axil_clk stages"

# Synthesis shares and re-encodes registers of the solver and the phase fit,
# which the register-by-register comparison with the RTL can't pair. The
# equivalence checker proves the final netlist equal to the RTL with the
# registers free (functional mode, lanes compared at their pins, the lanes'
# scan inputs tied as in the RTL).
[[retimed]]
registers = ["u_solver.*", "u_phase_fit.*", "grant_lane", "slv_grant"]
reason = "synthesis merges and re-encodes solver and phase fit registers; the equivalence checker proves the final netlist equal to the RTL with registers not paired"

# release 1.2: chip power with the lanes, and a smaller outline than
# release 1.1's 249,559 um2
[[goal]]
figure = "power_mw"
max = 425

[[goal]]
figure = "die_area_um2"
max = 245000

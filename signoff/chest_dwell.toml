include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "designs/chest_dwell.json"
patience = 3
# axil_clk is divided from clk outside the block and rises with every second
# edge of clk, so paths between the two are timed together
related_clocks = [["clk", "axil_clk"]]

# The ECO keeps the base's logic in the units whose RTL the dwell patch
# leaves as it is, so the layout is compared with the base's synthesized
# netlist and the patch (make netlist-eco-top), which the equivalence
# checker and the comparison with the RTL tie to the patched RTL.
[files]
synth = "build/dwell/chest/eco_netlist.v"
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

# Synthesis re-encodes control registers of the solver and the phase fit's
# request registers, whose next states then differ from the RTL's outside
# the states that the design reaches. Run without this entry on the build
# of the saturated-bin change (runs/saturated_bins.rst), the comparison with
# the RTL reported 247 register bits of these 30 registers: the base's kind,
# and the solver's pilot count and gain registers. The equivalence checker
# proves the ECO netlist equal to the patched RTL with registers free (make
# equiv-eco-top).
[[retimed]]
registers = [
  "grant_lane", "slv_grant", "u_phase_fit.lane", "u_phase_fit.pos", "u_phase_fit.present",
  "u_solver.busy", "u_solver.gain", "u_solver.grant", "u_solver.lane_select", "u_solver.last_count",
  "u_solver.nprb", "u_solver.slot", "u_solver.slv_done", "u_solver.slv_rd", "u_solver.subband",
  "u_solver.subbands", "u_solver.u_arbiter.older", "u_solver.u_arbiter.pending",
  "u_solver.u_core.b_ok", "u_solver.u_core.s_i", "u_solver.u_core.s_j", "u_solver.u_core.s_phase",
  "u_solver.u_core.s_r", "u_solver.u_core.s_run", "u_solver.u_core.u_multiply.op_valid",
  "u_solver.u_front.cov_bins", "u_solver.u_writer.final_write", "u_solver.u_writer.run",
  "u_solver.u_writer.slv_wr", "u_solver.u_writer.u"]
reason = "synthesis re-encodes these solver and phase fit registers outside the reachable states"

# release 1.2: chip power with the lanes, and a smaller outline than
# release 1.1's 249,559 um2
[[goal]]
figure = "power_mw"
max = 425

[[goal]]
figure = "die_area_um2"
max = 245000

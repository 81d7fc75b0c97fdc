include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "designs/chest.json"
patience = 3
# axil_clk is divided from clk outside the block and rises with every second
# edge of clk, so paths between the two are timed together
related_clocks = [["clk", "axil_clk"]]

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

# Synthesis re-encodes the control registers of the solver and the phase
# fit's request registers, whose next states then differ from the RTL's
# outside the states that the design reaches: 198 registers in the closure
# trial's register-by-register comparison (runs/closure.rst). The solver's
# front end is listed whole, since its registers follow the estimator. The
# equivalence checker proves the final netlist equal to the RTL with
# registers free (make equiv-top).
[[retimed]]
registers = ["u_solver.u_front.*", "u_solver.u_arbiter.*", "u_solver.busy", "u_solver.grant", "u_solver.lane_select",
  "u_solver.slot*", "u_solver.slv_done*", "u_solver.slv_rd*", "u_solver.subband*", "u_solver.u_core.b_ok*",
  "u_solver.u_core.s_i*", "u_solver.u_core.s_j*", "u_solver.u_core.s_phase*", "u_solver.u_core.s_r",
  "u_solver.u_core.s_run", "u_solver.u_core.u_multiply.op_valid", "u_solver.u_writer.final_write",
  "u_solver.u_writer.run", "u_solver.u_writer.slv_wr*", "u_solver.u_writer.u*", "u_phase_fit.lane*",
  "u_phase_fit.pos*", "u_phase_fit.present*", "grant_lane", "slv_grant"]
reason = "198 solver and phase fit registers, re-encoded by synthesis, whose next states differ from the RTL's only outside the reachable states; the equivalence checker proves the netlist equal to the RTL"

# release 1.2: chip power with the lanes, and a smaller outline than
# release 1.1's 249,559 um2
[[goal]]
figure = "power_mw"
max = 425

[[goal]]
figure = "die_area_um2"
max = 245000

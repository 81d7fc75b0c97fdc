kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "pil_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_beam_layer_cycles"
max = 22916

[[goal]]
figure = "bench_solve_cycles"
max = 80

# outline at RTL freeze: eight lanes at 52%, 12 um channels and the south strip
[[goal]]
figure = "die_area_um2"
max = 250000

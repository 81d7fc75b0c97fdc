kind = "block"
kit = "asap7"
cells = 58000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeregfile_32x46 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: the lane at 52% utilization of its routed cell area
[[goal]]
figure = "die_area_um2"
max = 24490

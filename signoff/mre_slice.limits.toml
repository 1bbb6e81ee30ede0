kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_256x34 = 3.0, fakeram7_256x32 = 3.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.84
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Outline at RTL freeze: 1,340.5 um2 of cells and 1,101.2 um2 of macros at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 4730.0
max = 4830.0

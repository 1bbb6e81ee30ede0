kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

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

# Outline at RTL freeze: 1,342.2 um2 of cells and 5,617.9 um2 of macros at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 13690.0
max = 13975.0

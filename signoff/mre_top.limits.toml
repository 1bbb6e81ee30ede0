kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.84
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["copy*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_full_fanout_cycles_per_descriptor"
max = 16.0

[[goal]]
figure = "bench_first_copy_latency_cycles"
max = 15.0

# Strip outline at RTL freeze: the partitions at 54% and 52% with the top's bands and channels
[[goal]]
figure = "die_area_um2"
max = 45440.0

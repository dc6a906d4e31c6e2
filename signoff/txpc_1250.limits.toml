kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Each SRAM is counted at 1.8 mW at 1.125 GHz; at 1.25 GHz that is 2.0 mW.
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_samples_per_cycle"
min = 0.999

[[goal]]
figure = "bench_latency_cycles"
max = 36

[[goal]]
figure = "die_area_um2"
min = 19965
max = 19966

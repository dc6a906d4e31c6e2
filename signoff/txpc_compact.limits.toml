kind = "block"
kit = "asap7"
cells = 100000

# The 3% per rail is shared 1.2% in a copy and 1.8% in the column, because the
# compact copy carries more current per area and its column is shorter.
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_128x64 = 1.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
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

# Outline of the compact derivative, twice as wide as tall
[[goal]]
figure = "die_width_um"
min = 181.44
max = 181.44

[[goal]]
figure = "die_height_um"
min = 90.72
max = 90.72

[[goal]]
figure = "die_area_um2"
min = 16460
max = 16461

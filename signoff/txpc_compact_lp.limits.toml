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

# Power of release 1.4's measure: the workload at full load, in func mode
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_128x64 = 1.8
mode = "func"
workload = "test=workload,figures"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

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

# Workload power: a tenth off the 32.69 mW that the cells of the compact
# derivative draw, with the SRAMs' 26.70 mW counted as before
[[goal]]
figure = "cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 29.42

[[goal]]
figure = "power_mw"
max = 56.12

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

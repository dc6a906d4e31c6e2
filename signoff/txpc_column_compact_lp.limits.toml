kind = "block"
kit = "asap7"
cells = 1000

# The 3% per rail is shared 1.2% in a copy and 1.8% in the column.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = ["in*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["s_slot_strobe", "s_time_base"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Four copies at 56.12 mW and the frame's cells (0.19 mW in the compact column)
[power]
mode = "func"

[[goal]]
figure = "power_mw"
max = 224.8

# The compact column's frame, unchanged
[[goal]]
figure = "die_width_um"
min = 193.535
max = 193.537

[[goal]]
figure = "die_height_um"
min = 375.839
max = 375.841

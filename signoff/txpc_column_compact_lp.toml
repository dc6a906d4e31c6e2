include = "signoff/txpc_column_compact_lp.limits.toml"
design = "designs/txpc_column_compact_lp.json"

# The copies' views come from the routed block, and -D block=FOLDER takes
# them from another build of it.
[vars]
block = "build/txpc_compact_lp"

[files]
synth = "build/txpc_column_compact_lp/synth.v"
def = "build/txpc_column_compact_lp/final.def"
gds = "build/txpc_column_compact_lp/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txpc_column_compact_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txpc_column_compact_lp_shift.sdc"]

# PORT CLOCKS
[[timing.clock]]
name = ["clk_virtual"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk_virtual"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_virtual", "pclk_virtual"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN PORT BUDGETS
[[timing.port]]
name = ["s_scan_in", "n_scan_out"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# MACROS
[[macro]]
name = "txpc"
lef = "$block/views/txpc.lef"
gds = "$block/final.gds"
lib = { slow = "$block/views/txpc_SS.lib", typical = "$block/views/txpc_TT.lib", fast = "$block/views/txpc_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["s_rst_n", "s_presetn"]
reason = "The column has no register of its own. The resets pass through each copy to its own synchronizer, which the copy's sign-off checks."

# SCAN
[[inserted]]
hold = { s_scan_en = 0 }
ports = ["s_scan_in*", "n_scan_out*"]
stage = "layout"
reason = "The copies' chains are stitched in their own layout and joined end to end by abutment; the RTL ties the scan outputs low."

# POWER
[power]
# The column's workload run carries the four streams from start to end, so
# its whole length is the power window.
workload = "test=workload"
# Written by compact/column_bumps.py (make lp-column-bumps) from the grid.
# Bumps of 16 um stand 42 um apart for each rail, with the VSS array
# offset by half a pitch in x and y. Each bump feeds every M9 strap of its
# rail that lies under the pad, at points one strap width apart.
sources.VDD = [
  ["M9", 5.5, 23.42], ["M9", 5.5, 25.42], ["M9", 5.5, 27.42], ["M9", 5.5, 29.42], ["M9", 5.5, 31.42], ["M9", 5.5, 33.42],
  ["M9", 5.5, 35.42], ["M9", 5.5, 37.42], ["M9", 41.5, 23.42], ["M9", 41.5, 25.42], ["M9", 41.5, 27.42], ["M9", 41.5, 29.42],
  ["M9", 41.5, 31.42], ["M9", 41.5, 33.42], ["M9", 41.5, 35.42], ["M9", 41.5, 37.42], ["M9", 47.5, 23.42], ["M9", 47.5, 25.42],
  ["M9", 47.5, 27.42], ["M9", 47.5, 29.42], ["M9", 47.5, 31.42], ["M9", 47.5, 33.42], ["M9", 47.5, 35.42], ["M9", 47.5, 37.42],
  ["M9", 83.5, 23.42], ["M9", 83.5, 25.42], ["M9", 83.5, 27.42], ["M9", 83.5, 29.42], ["M9", 83.5, 31.42], ["M9", 83.5, 33.42],
  ["M9", 83.5, 35.42], ["M9", 83.5, 37.42], ["M9", 89.5, 23.42], ["M9", 89.5, 25.42], ["M9", 89.5, 27.42], ["M9", 89.5, 29.42],
  ["M9", 89.5, 31.42], ["M9", 89.5, 33.42], ["M9", 89.5, 35.42], ["M9", 89.5, 37.42], ["M9", 125.5, 23.42], ["M9", 125.5, 25.42],
  ["M9", 125.5, 27.42], ["M9", 125.5, 29.42], ["M9", 125.5, 31.42], ["M9", 125.5, 33.42], ["M9", 125.5, 35.42], ["M9", 125.5, 37.42],
  ["M9", 131.5, 23.42], ["M9", 131.5, 25.42], ["M9", 131.5, 27.42], ["M9", 131.5, 29.42], ["M9", 131.5, 31.42], ["M9", 131.5, 33.42],
  ["M9", 131.5, 35.42], ["M9", 131.5, 37.42], ["M9", 167.5, 23.42], ["M9", 167.5, 25.42], ["M9", 167.5, 27.42], ["M9", 167.5, 29.42],
  ["M9", 167.5, 31.42], ["M9", 167.5, 33.42], ["M9", 167.5, 35.42], ["M9", 167.5, 37.42], ["M9", 173.5, 23.42], ["M9", 173.5, 25.42],
  ["M9", 173.5, 27.42], ["M9", 173.5, 29.42], ["M9", 173.5, 31.42], ["M9", 173.5, 33.42], ["M9", 173.5, 35.42], ["M9", 173.5, 37.42],
  ["M9", 5.5, 65.42], ["M9", 5.5, 67.42], ["M9", 5.5, 69.42], ["M9", 5.5, 71.42], ["M9", 5.5, 73.42], ["M9", 5.5, 75.42],
  ["M9", 5.5, 77.42], ["M9", 5.5, 79.42], ["M9", 41.5, 65.42], ["M9", 41.5, 67.42], ["M9", 41.5, 69.42], ["M9", 41.5, 71.42],
  ["M9", 41.5, 73.42], ["M9", 41.5, 75.42], ["M9", 41.5, 77.42], ["M9", 41.5, 79.42], ["M9", 47.5, 65.42], ["M9", 47.5, 67.42],
  ["M9", 47.5, 69.42], ["M9", 47.5, 71.42], ["M9", 47.5, 73.42], ["M9", 47.5, 75.42], ["M9", 47.5, 77.42], ["M9", 47.5, 79.42],
  ["M9", 83.5, 65.42], ["M9", 83.5, 67.42], ["M9", 83.5, 69.42], ["M9", 83.5, 71.42], ["M9", 83.5, 73.42], ["M9", 83.5, 75.42],
  ["M9", 83.5, 77.42], ["M9", 83.5, 79.42], ["M9", 89.5, 65.42], ["M9", 89.5, 67.42], ["M9", 89.5, 69.42], ["M9", 89.5, 71.42],
  ["M9", 89.5, 73.42], ["M9", 89.5, 75.42], ["M9", 89.5, 77.42], ["M9", 89.5, 79.42], ["M9", 125.5, 65.42], ["M9", 125.5, 67.42],
  ["M9", 125.5, 69.42], ["M9", 125.5, 71.42], ["M9", 125.5, 73.42], ["M9", 125.5, 75.42], ["M9", 125.5, 77.42], ["M9", 125.5, 79.42],
  ["M9", 131.5, 65.42], ["M9", 131.5, 67.42], ["M9", 131.5, 69.42], ["M9", 131.5, 71.42], ["M9", 131.5, 73.42], ["M9", 131.5, 75.42],
  ["M9", 131.5, 77.42], ["M9", 131.5, 79.42], ["M9", 167.5, 65.42], ["M9", 167.5, 67.42], ["M9", 167.5, 69.42], ["M9", 167.5, 71.42],
  ["M9", 167.5, 73.42], ["M9", 167.5, 75.42], ["M9", 167.5, 77.42], ["M9", 167.5, 79.42], ["M9", 173.5, 65.42], ["M9", 173.5, 67.42],
  ["M9", 173.5, 69.42], ["M9", 173.5, 71.42], ["M9", 173.5, 73.42], ["M9", 173.5, 75.42], ["M9", 173.5, 77.42], ["M9", 173.5, 79.42],
  ["M9", 5.5, 107.42], ["M9", 5.5, 109.42], ["M9", 5.5, 111.42], ["M9", 5.5, 113.42], ["M9", 5.5, 115.42], ["M9", 5.5, 117.42],
  ["M9", 5.5, 119.42], ["M9", 5.5, 121.42], ["M9", 41.5, 107.42], ["M9", 41.5, 109.42], ["M9", 41.5, 111.42], ["M9", 41.5, 113.42],
  ["M9", 41.5, 115.42], ["M9", 41.5, 117.42], ["M9", 41.5, 119.42], ["M9", 41.5, 121.42], ["M9", 47.5, 107.42], ["M9", 47.5, 109.42],
  ["M9", 47.5, 111.42], ["M9", 47.5, 113.42], ["M9", 47.5, 115.42], ["M9", 47.5, 117.42], ["M9", 47.5, 119.42], ["M9", 47.5, 121.42],
  ["M9", 83.5, 107.42], ["M9", 83.5, 109.42], ["M9", 83.5, 111.42], ["M9", 83.5, 113.42], ["M9", 83.5, 115.42], ["M9", 83.5, 117.42],
  ["M9", 83.5, 119.42], ["M9", 83.5, 121.42], ["M9", 89.5, 107.42], ["M9", 89.5, 109.42], ["M9", 89.5, 111.42], ["M9", 89.5, 113.42],
  ["M9", 89.5, 115.42], ["M9", 89.5, 117.42], ["M9", 89.5, 119.42], ["M9", 89.5, 121.42], ["M9", 125.5, 107.42], ["M9", 125.5, 109.42],
  ["M9", 125.5, 111.42], ["M9", 125.5, 113.42], ["M9", 125.5, 115.42], ["M9", 125.5, 117.42], ["M9", 125.5, 119.42], ["M9", 125.5, 121.42],
  ["M9", 131.5, 107.42], ["M9", 131.5, 109.42], ["M9", 131.5, 111.42], ["M9", 131.5, 113.42], ["M9", 131.5, 115.42], ["M9", 131.5, 117.42],
  ["M9", 131.5, 119.42], ["M9", 131.5, 121.42], ["M9", 167.5, 107.42], ["M9", 167.5, 109.42], ["M9", 167.5, 111.42], ["M9", 167.5, 113.42],
  ["M9", 167.5, 115.42], ["M9", 167.5, 117.42], ["M9", 167.5, 119.42], ["M9", 167.5, 121.42], ["M9", 173.5, 107.42], ["M9", 173.5, 109.42],
  ["M9", 173.5, 111.42], ["M9", 173.5, 113.42], ["M9", 173.5, 115.42], ["M9", 173.5, 117.42], ["M9", 173.5, 119.42], ["M9", 173.5, 121.42],
  ["M9", 5.5, 149.42], ["M9", 5.5, 151.42], ["M9", 5.5, 153.42], ["M9", 5.5, 155.42], ["M9", 5.5, 157.42], ["M9", 5.5, 159.42],
  ["M9", 5.5, 161.42], ["M9", 5.5, 163.42], ["M9", 41.5, 149.42], ["M9", 41.5, 151.42], ["M9", 41.5, 153.42], ["M9", 41.5, 155.42],
  ["M9", 41.5, 157.42], ["M9", 41.5, 159.42], ["M9", 41.5, 161.42], ["M9", 41.5, 163.42], ["M9", 47.5, 149.42], ["M9", 47.5, 151.42],
  ["M9", 47.5, 153.42], ["M9", 47.5, 155.42], ["M9", 47.5, 157.42], ["M9", 47.5, 159.42], ["M9", 47.5, 161.42], ["M9", 47.5, 163.42],
  ["M9", 83.5, 149.42], ["M9", 83.5, 151.42], ["M9", 83.5, 153.42], ["M9", 83.5, 155.42], ["M9", 83.5, 157.42], ["M9", 83.5, 159.42],
  ["M9", 83.5, 161.42], ["M9", 83.5, 163.42], ["M9", 89.5, 149.42], ["M9", 89.5, 151.42], ["M9", 89.5, 153.42], ["M9", 89.5, 155.42],
  ["M9", 89.5, 157.42], ["M9", 89.5, 159.42], ["M9", 89.5, 161.42], ["M9", 89.5, 163.42], ["M9", 125.5, 149.42], ["M9", 125.5, 151.42],
  ["M9", 125.5, 153.42], ["M9", 125.5, 155.42], ["M9", 125.5, 157.42], ["M9", 125.5, 159.42], ["M9", 125.5, 161.42], ["M9", 125.5, 163.42],
  ["M9", 131.5, 149.42], ["M9", 131.5, 151.42], ["M9", 131.5, 153.42], ["M9", 131.5, 155.42], ["M9", 131.5, 157.42], ["M9", 131.5, 159.42],
  ["M9", 131.5, 161.42], ["M9", 131.5, 163.42], ["M9", 167.5, 149.42], ["M9", 167.5, 151.42], ["M9", 167.5, 153.42], ["M9", 167.5, 155.42],
  ["M9", 167.5, 157.42], ["M9", 167.5, 159.42], ["M9", 167.5, 161.42], ["M9", 167.5, 163.42], ["M9", 173.5, 149.42], ["M9", 173.5, 151.42],
  ["M9", 173.5, 153.42], ["M9", 173.5, 155.42], ["M9", 173.5, 157.42], ["M9", 173.5, 159.42], ["M9", 173.5, 161.42], ["M9", 173.5, 163.42],
  ["M9", 5.5, 191.42], ["M9", 5.5, 193.42], ["M9", 5.5, 195.42], ["M9", 5.5, 197.42], ["M9", 5.5, 199.42], ["M9", 5.5, 201.42],
  ["M9", 5.5, 203.42], ["M9", 5.5, 205.42], ["M9", 41.5, 191.42], ["M9", 41.5, 193.42], ["M9", 41.5, 195.42], ["M9", 41.5, 197.42],
  ["M9", 41.5, 199.42], ["M9", 41.5, 201.42], ["M9", 41.5, 203.42], ["M9", 41.5, 205.42], ["M9", 47.5, 191.42], ["M9", 47.5, 193.42],
  ["M9", 47.5, 195.42], ["M9", 47.5, 197.42], ["M9", 47.5, 199.42], ["M9", 47.5, 201.42], ["M9", 47.5, 203.42], ["M9", 47.5, 205.42],
  ["M9", 83.5, 191.42], ["M9", 83.5, 193.42], ["M9", 83.5, 195.42], ["M9", 83.5, 197.42], ["M9", 83.5, 199.42], ["M9", 83.5, 201.42],
  ["M9", 83.5, 203.42], ["M9", 83.5, 205.42], ["M9", 89.5, 191.42], ["M9", 89.5, 193.42], ["M9", 89.5, 195.42], ["M9", 89.5, 197.42],
  ["M9", 89.5, 199.42], ["M9", 89.5, 201.42], ["M9", 89.5, 203.42], ["M9", 89.5, 205.42], ["M9", 125.5, 191.42], ["M9", 125.5, 193.42],
  ["M9", 125.5, 195.42], ["M9", 125.5, 197.42], ["M9", 125.5, 199.42], ["M9", 125.5, 201.42], ["M9", 125.5, 203.42], ["M9", 125.5, 205.42],
  ["M9", 131.5, 191.42], ["M9", 131.5, 193.42], ["M9", 131.5, 195.42], ["M9", 131.5, 197.42], ["M9", 131.5, 199.42], ["M9", 131.5, 201.42],
  ["M9", 131.5, 203.42], ["M9", 131.5, 205.42], ["M9", 167.5, 191.42], ["M9", 167.5, 193.42], ["M9", 167.5, 195.42], ["M9", 167.5, 197.42],
  ["M9", 167.5, 199.42], ["M9", 167.5, 201.42], ["M9", 167.5, 203.42], ["M9", 167.5, 205.42], ["M9", 173.5, 191.42], ["M9", 173.5, 193.42],
  ["M9", 173.5, 195.42], ["M9", 173.5, 197.42], ["M9", 173.5, 199.42], ["M9", 173.5, 201.42], ["M9", 173.5, 203.42], ["M9", 173.5, 205.42],
  ["M9", 5.5, 233.42], ["M9", 5.5, 235.42], ["M9", 5.5, 237.42], ["M9", 5.5, 239.42], ["M9", 5.5, 241.42], ["M9", 5.5, 243.42],
  ["M9", 5.5, 245.42], ["M9", 5.5, 247.42], ["M9", 41.5, 233.42], ["M9", 41.5, 235.42], ["M9", 41.5, 237.42], ["M9", 41.5, 239.42],
  ["M9", 41.5, 241.42], ["M9", 41.5, 243.42], ["M9", 41.5, 245.42], ["M9", 41.5, 247.42], ["M9", 47.5, 233.42], ["M9", 47.5, 235.42],
  ["M9", 47.5, 237.42], ["M9", 47.5, 239.42], ["M9", 47.5, 241.42], ["M9", 47.5, 243.42], ["M9", 47.5, 245.42], ["M9", 47.5, 247.42],
  ["M9", 83.5, 233.42], ["M9", 83.5, 235.42], ["M9", 83.5, 237.42], ["M9", 83.5, 239.42], ["M9", 83.5, 241.42], ["M9", 83.5, 243.42],
  ["M9", 83.5, 245.42], ["M9", 83.5, 247.42], ["M9", 89.5, 233.42], ["M9", 89.5, 235.42], ["M9", 89.5, 237.42], ["M9", 89.5, 239.42],
  ["M9", 89.5, 241.42], ["M9", 89.5, 243.42], ["M9", 89.5, 245.42], ["M9", 89.5, 247.42], ["M9", 125.5, 233.42], ["M9", 125.5, 235.42],
  ["M9", 125.5, 237.42], ["M9", 125.5, 239.42], ["M9", 125.5, 241.42], ["M9", 125.5, 243.42], ["M9", 125.5, 245.42], ["M9", 125.5, 247.42],
  ["M9", 131.5, 233.42], ["M9", 131.5, 235.42], ["M9", 131.5, 237.42], ["M9", 131.5, 239.42], ["M9", 131.5, 241.42], ["M9", 131.5, 243.42],
  ["M9", 131.5, 245.42], ["M9", 131.5, 247.42], ["M9", 167.5, 233.42], ["M9", 167.5, 235.42], ["M9", 167.5, 237.42], ["M9", 167.5, 239.42],
  ["M9", 167.5, 241.42], ["M9", 167.5, 243.42], ["M9", 167.5, 245.42], ["M9", 167.5, 247.42], ["M9", 173.5, 233.42], ["M9", 173.5, 235.42],
  ["M9", 173.5, 237.42], ["M9", 173.5, 239.42], ["M9", 173.5, 241.42], ["M9", 173.5, 243.42], ["M9", 173.5, 245.42], ["M9", 173.5, 247.42],
  ["M9", 5.5, 275.42], ["M9", 5.5, 277.42], ["M9", 5.5, 279.42], ["M9", 5.5, 281.42], ["M9", 5.5, 283.42], ["M9", 5.5, 285.42],
  ["M9", 5.5, 287.42], ["M9", 5.5, 289.42], ["M9", 41.5, 275.42], ["M9", 41.5, 277.42], ["M9", 41.5, 279.42], ["M9", 41.5, 281.42],
  ["M9", 41.5, 283.42], ["M9", 41.5, 285.42], ["M9", 41.5, 287.42], ["M9", 41.5, 289.42], ["M9", 47.5, 275.42], ["M9", 47.5, 277.42],
  ["M9", 47.5, 279.42], ["M9", 47.5, 281.42], ["M9", 47.5, 283.42], ["M9", 47.5, 285.42], ["M9", 47.5, 287.42], ["M9", 47.5, 289.42],
  ["M9", 83.5, 275.42], ["M9", 83.5, 277.42], ["M9", 83.5, 279.42], ["M9", 83.5, 281.42], ["M9", 83.5, 283.42], ["M9", 83.5, 285.42],
  ["M9", 83.5, 287.42], ["M9", 83.5, 289.42], ["M9", 89.5, 275.42], ["M9", 89.5, 277.42], ["M9", 89.5, 279.42], ["M9", 89.5, 281.42],
  ["M9", 89.5, 283.42], ["M9", 89.5, 285.42], ["M9", 89.5, 287.42], ["M9", 89.5, 289.42], ["M9", 125.5, 275.42], ["M9", 125.5, 277.42],
  ["M9", 125.5, 279.42], ["M9", 125.5, 281.42], ["M9", 125.5, 283.42], ["M9", 125.5, 285.42], ["M9", 125.5, 287.42], ["M9", 125.5, 289.42],
  ["M9", 131.5, 275.42], ["M9", 131.5, 277.42], ["M9", 131.5, 279.42], ["M9", 131.5, 281.42], ["M9", 131.5, 283.42], ["M9", 131.5, 285.42],
  ["M9", 131.5, 287.42], ["M9", 131.5, 289.42], ["M9", 167.5, 275.42], ["M9", 167.5, 277.42], ["M9", 167.5, 279.42], ["M9", 167.5, 281.42],
  ["M9", 167.5, 283.42], ["M9", 167.5, 285.42], ["M9", 167.5, 287.42], ["M9", 167.5, 289.42], ["M9", 173.5, 275.42], ["M9", 173.5, 277.42],
  ["M9", 173.5, 279.42], ["M9", 173.5, 281.42], ["M9", 173.5, 283.42], ["M9", 173.5, 285.42], ["M9", 173.5, 287.42], ["M9", 173.5, 289.42],
  ["M9", 5.5, 317.42], ["M9", 5.5, 319.42], ["M9", 5.5, 321.42], ["M9", 5.5, 323.42], ["M9", 5.5, 325.42], ["M9", 5.5, 327.42],
  ["M9", 5.5, 329.42], ["M9", 5.5, 331.42], ["M9", 41.5, 317.42], ["M9", 41.5, 319.42], ["M9", 41.5, 321.42], ["M9", 41.5, 323.42],
  ["M9", 41.5, 325.42], ["M9", 41.5, 327.42], ["M9", 41.5, 329.42], ["M9", 41.5, 331.42], ["M9", 47.5, 317.42], ["M9", 47.5, 319.42],
  ["M9", 47.5, 321.42], ["M9", 47.5, 323.42], ["M9", 47.5, 325.42], ["M9", 47.5, 327.42], ["M9", 47.5, 329.42], ["M9", 47.5, 331.42],
  ["M9", 83.5, 317.42], ["M9", 83.5, 319.42], ["M9", 83.5, 321.42], ["M9", 83.5, 323.42], ["M9", 83.5, 325.42], ["M9", 83.5, 327.42],
  ["M9", 83.5, 329.42], ["M9", 83.5, 331.42], ["M9", 89.5, 317.42], ["M9", 89.5, 319.42], ["M9", 89.5, 321.42], ["M9", 89.5, 323.42],
  ["M9", 89.5, 325.42], ["M9", 89.5, 327.42], ["M9", 89.5, 329.42], ["M9", 89.5, 331.42], ["M9", 125.5, 317.42], ["M9", 125.5, 319.42],
  ["M9", 125.5, 321.42], ["M9", 125.5, 323.42], ["M9", 125.5, 325.42], ["M9", 125.5, 327.42], ["M9", 125.5, 329.42], ["M9", 125.5, 331.42],
  ["M9", 131.5, 317.42], ["M9", 131.5, 319.42], ["M9", 131.5, 321.42], ["M9", 131.5, 323.42], ["M9", 131.5, 325.42], ["M9", 131.5, 327.42],
  ["M9", 131.5, 329.42], ["M9", 131.5, 331.42], ["M9", 167.5, 317.42], ["M9", 167.5, 319.42], ["M9", 167.5, 321.42], ["M9", 167.5, 323.42],
  ["M9", 167.5, 325.42], ["M9", 167.5, 327.42], ["M9", 167.5, 329.42], ["M9", 167.5, 331.42], ["M9", 173.5, 317.42], ["M9", 173.5, 319.42],
  ["M9", 173.5, 321.42], ["M9", 173.5, 323.42], ["M9", 173.5, 325.42], ["M9", 173.5, 327.42], ["M9", 173.5, 329.42], ["M9", 173.5, 331.42],
  ["M9", 5.5, 359.42], ["M9", 5.5, 361.42], ["M9", 5.5, 363.42], ["M9", 5.5, 365.42], ["M9", 5.5, 367.42], ["M9", 5.5, 369.42],
  ["M9", 5.5, 371.42], ["M9", 5.5, 373.42], ["M9", 41.5, 359.42], ["M9", 41.5, 361.42], ["M9", 41.5, 363.42], ["M9", 41.5, 365.42],
  ["M9", 41.5, 367.42], ["M9", 41.5, 369.42], ["M9", 41.5, 371.42], ["M9", 41.5, 373.42], ["M9", 47.5, 359.42], ["M9", 47.5, 361.42],
  ["M9", 47.5, 363.42], ["M9", 47.5, 365.42], ["M9", 47.5, 367.42], ["M9", 47.5, 369.42], ["M9", 47.5, 371.42], ["M9", 47.5, 373.42],
  ["M9", 83.5, 359.42], ["M9", 83.5, 361.42], ["M9", 83.5, 363.42], ["M9", 83.5, 365.42], ["M9", 83.5, 367.42], ["M9", 83.5, 369.42],
  ["M9", 83.5, 371.42], ["M9", 83.5, 373.42], ["M9", 89.5, 359.42], ["M9", 89.5, 361.42], ["M9", 89.5, 363.42], ["M9", 89.5, 365.42],
  ["M9", 89.5, 367.42], ["M9", 89.5, 369.42], ["M9", 89.5, 371.42], ["M9", 89.5, 373.42], ["M9", 125.5, 359.42], ["M9", 125.5, 361.42],
  ["M9", 125.5, 363.42], ["M9", 125.5, 365.42], ["M9", 125.5, 367.42], ["M9", 125.5, 369.42], ["M9", 125.5, 371.42], ["M9", 125.5, 373.42],
  ["M9", 131.5, 359.42], ["M9", 131.5, 361.42], ["M9", 131.5, 363.42], ["M9", 131.5, 365.42], ["M9", 131.5, 367.42], ["M9", 131.5, 369.42],
  ["M9", 131.5, 371.42], ["M9", 131.5, 373.42], ["M9", 167.5, 359.42], ["M9", 167.5, 361.42], ["M9", 167.5, 363.42], ["M9", 167.5, 365.42],
  ["M9", 167.5, 367.42], ["M9", 167.5, 369.42], ["M9", 167.5, 371.42], ["M9", 167.5, 373.42], ["M9", 173.5, 359.42], ["M9", 173.5, 361.42],
  ["M9", 173.5, 363.42], ["M9", 173.5, 365.42], ["M9", 173.5, 367.42], ["M9", 173.5, 369.42], ["M9", 173.5, 371.42], ["M9", 173.5, 373.42],
]
sources.VSS = [
  ["M9", 20.5, 2.42], ["M9", 20.5, 4.42], ["M9", 20.5, 6.42], ["M9", 20.5, 8.42], ["M9", 20.5, 10.42], ["M9", 20.5, 12.42],
  ["M9", 20.5, 14.42], ["M9", 20.5, 16.42], ["M9", 26.5, 2.42], ["M9", 26.5, 4.42], ["M9", 26.5, 6.42], ["M9", 26.5, 8.42],
  ["M9", 26.5, 10.42], ["M9", 26.5, 12.42], ["M9", 26.5, 14.42], ["M9", 26.5, 16.42], ["M9", 62.5, 2.42], ["M9", 62.5, 4.42],
  ["M9", 62.5, 6.42], ["M9", 62.5, 8.42], ["M9", 62.5, 10.42], ["M9", 62.5, 12.42], ["M9", 62.5, 14.42], ["M9", 62.5, 16.42],
  ["M9", 68.5, 2.42], ["M9", 68.5, 4.42], ["M9", 68.5, 6.42], ["M9", 68.5, 8.42], ["M9", 68.5, 10.42], ["M9", 68.5, 12.42],
  ["M9", 68.5, 14.42], ["M9", 68.5, 16.42], ["M9", 104.5, 2.42], ["M9", 104.5, 4.42], ["M9", 104.5, 6.42], ["M9", 104.5, 8.42],
  ["M9", 104.5, 10.42], ["M9", 104.5, 12.42], ["M9", 104.5, 14.42], ["M9", 104.5, 16.42], ["M9", 110.5, 2.42], ["M9", 110.5, 4.42],
  ["M9", 110.5, 6.42], ["M9", 110.5, 8.42], ["M9", 110.5, 10.42], ["M9", 110.5, 12.42], ["M9", 110.5, 14.42], ["M9", 110.5, 16.42],
  ["M9", 146.5, 2.42], ["M9", 146.5, 4.42], ["M9", 146.5, 6.42], ["M9", 146.5, 8.42], ["M9", 146.5, 10.42], ["M9", 146.5, 12.42],
  ["M9", 146.5, 14.42], ["M9", 146.5, 16.42], ["M9", 152.5, 2.42], ["M9", 152.5, 4.42], ["M9", 152.5, 6.42], ["M9", 152.5, 8.42],
  ["M9", 152.5, 10.42], ["M9", 152.5, 12.42], ["M9", 152.5, 14.42], ["M9", 152.5, 16.42], ["M9", 188.5, 2.42], ["M9", 188.5, 4.42],
  ["M9", 188.5, 6.42], ["M9", 188.5, 8.42], ["M9", 188.5, 10.42], ["M9", 188.5, 12.42], ["M9", 188.5, 14.42], ["M9", 188.5, 16.42],
  ["M9", 20.5, 44.42], ["M9", 20.5, 46.42], ["M9", 20.5, 48.42], ["M9", 20.5, 50.42], ["M9", 20.5, 52.42], ["M9", 20.5, 54.42],
  ["M9", 20.5, 56.42], ["M9", 20.5, 58.42], ["M9", 26.5, 44.42], ["M9", 26.5, 46.42], ["M9", 26.5, 48.42], ["M9", 26.5, 50.42],
  ["M9", 26.5, 52.42], ["M9", 26.5, 54.42], ["M9", 26.5, 56.42], ["M9", 26.5, 58.42], ["M9", 62.5, 44.42], ["M9", 62.5, 46.42],
  ["M9", 62.5, 48.42], ["M9", 62.5, 50.42], ["M9", 62.5, 52.42], ["M9", 62.5, 54.42], ["M9", 62.5, 56.42], ["M9", 62.5, 58.42],
  ["M9", 68.5, 44.42], ["M9", 68.5, 46.42], ["M9", 68.5, 48.42], ["M9", 68.5, 50.42], ["M9", 68.5, 52.42], ["M9", 68.5, 54.42],
  ["M9", 68.5, 56.42], ["M9", 68.5, 58.42], ["M9", 104.5, 44.42], ["M9", 104.5, 46.42], ["M9", 104.5, 48.42], ["M9", 104.5, 50.42],
  ["M9", 104.5, 52.42], ["M9", 104.5, 54.42], ["M9", 104.5, 56.42], ["M9", 104.5, 58.42], ["M9", 110.5, 44.42], ["M9", 110.5, 46.42],
  ["M9", 110.5, 48.42], ["M9", 110.5, 50.42], ["M9", 110.5, 52.42], ["M9", 110.5, 54.42], ["M9", 110.5, 56.42], ["M9", 110.5, 58.42],
  ["M9", 146.5, 44.42], ["M9", 146.5, 46.42], ["M9", 146.5, 48.42], ["M9", 146.5, 50.42], ["M9", 146.5, 52.42], ["M9", 146.5, 54.42],
  ["M9", 146.5, 56.42], ["M9", 146.5, 58.42], ["M9", 152.5, 44.42], ["M9", 152.5, 46.42], ["M9", 152.5, 48.42], ["M9", 152.5, 50.42],
  ["M9", 152.5, 52.42], ["M9", 152.5, 54.42], ["M9", 152.5, 56.42], ["M9", 152.5, 58.42], ["M9", 188.5, 44.42], ["M9", 188.5, 46.42],
  ["M9", 188.5, 48.42], ["M9", 188.5, 50.42], ["M9", 188.5, 52.42], ["M9", 188.5, 54.42], ["M9", 188.5, 56.42], ["M9", 188.5, 58.42],
  ["M9", 20.5, 86.42], ["M9", 20.5, 88.42], ["M9", 20.5, 90.42], ["M9", 20.5, 92.42], ["M9", 20.5, 94.42], ["M9", 20.5, 96.42],
  ["M9", 20.5, 98.42], ["M9", 20.5, 100.42], ["M9", 26.5, 86.42], ["M9", 26.5, 88.42], ["M9", 26.5, 90.42], ["M9", 26.5, 92.42],
  ["M9", 26.5, 94.42], ["M9", 26.5, 96.42], ["M9", 26.5, 98.42], ["M9", 26.5, 100.42], ["M9", 62.5, 86.42], ["M9", 62.5, 88.42],
  ["M9", 62.5, 90.42], ["M9", 62.5, 92.42], ["M9", 62.5, 94.42], ["M9", 62.5, 96.42], ["M9", 62.5, 98.42], ["M9", 62.5, 100.42],
  ["M9", 68.5, 86.42], ["M9", 68.5, 88.42], ["M9", 68.5, 90.42], ["M9", 68.5, 92.42], ["M9", 68.5, 94.42], ["M9", 68.5, 96.42],
  ["M9", 68.5, 98.42], ["M9", 68.5, 100.42], ["M9", 104.5, 86.42], ["M9", 104.5, 88.42], ["M9", 104.5, 90.42], ["M9", 104.5, 92.42],
  ["M9", 104.5, 94.42], ["M9", 104.5, 96.42], ["M9", 104.5, 98.42], ["M9", 104.5, 100.42], ["M9", 110.5, 86.42], ["M9", 110.5, 88.42],
  ["M9", 110.5, 90.42], ["M9", 110.5, 92.42], ["M9", 110.5, 94.42], ["M9", 110.5, 96.42], ["M9", 110.5, 98.42], ["M9", 110.5, 100.42],
  ["M9", 146.5, 86.42], ["M9", 146.5, 88.42], ["M9", 146.5, 90.42], ["M9", 146.5, 92.42], ["M9", 146.5, 94.42], ["M9", 146.5, 96.42],
  ["M9", 146.5, 98.42], ["M9", 146.5, 100.42], ["M9", 152.5, 86.42], ["M9", 152.5, 88.42], ["M9", 152.5, 90.42], ["M9", 152.5, 92.42],
  ["M9", 152.5, 94.42], ["M9", 152.5, 96.42], ["M9", 152.5, 98.42], ["M9", 152.5, 100.42], ["M9", 188.5, 86.42], ["M9", 188.5, 88.42],
  ["M9", 188.5, 90.42], ["M9", 188.5, 92.42], ["M9", 188.5, 94.42], ["M9", 188.5, 96.42], ["M9", 188.5, 98.42], ["M9", 188.5, 100.42],
  ["M9", 20.5, 128.42], ["M9", 20.5, 130.42], ["M9", 20.5, 132.42], ["M9", 20.5, 134.42], ["M9", 20.5, 136.42], ["M9", 20.5, 138.42],
  ["M9", 20.5, 140.42], ["M9", 20.5, 142.42], ["M9", 26.5, 128.42], ["M9", 26.5, 130.42], ["M9", 26.5, 132.42], ["M9", 26.5, 134.42],
  ["M9", 26.5, 136.42], ["M9", 26.5, 138.42], ["M9", 26.5, 140.42], ["M9", 26.5, 142.42], ["M9", 62.5, 128.42], ["M9", 62.5, 130.42],
  ["M9", 62.5, 132.42], ["M9", 62.5, 134.42], ["M9", 62.5, 136.42], ["M9", 62.5, 138.42], ["M9", 62.5, 140.42], ["M9", 62.5, 142.42],
  ["M9", 68.5, 128.42], ["M9", 68.5, 130.42], ["M9", 68.5, 132.42], ["M9", 68.5, 134.42], ["M9", 68.5, 136.42], ["M9", 68.5, 138.42],
  ["M9", 68.5, 140.42], ["M9", 68.5, 142.42], ["M9", 104.5, 128.42], ["M9", 104.5, 130.42], ["M9", 104.5, 132.42], ["M9", 104.5, 134.42],
  ["M9", 104.5, 136.42], ["M9", 104.5, 138.42], ["M9", 104.5, 140.42], ["M9", 104.5, 142.42], ["M9", 110.5, 128.42], ["M9", 110.5, 130.42],
  ["M9", 110.5, 132.42], ["M9", 110.5, 134.42], ["M9", 110.5, 136.42], ["M9", 110.5, 138.42], ["M9", 110.5, 140.42], ["M9", 110.5, 142.42],
  ["M9", 146.5, 128.42], ["M9", 146.5, 130.42], ["M9", 146.5, 132.42], ["M9", 146.5, 134.42], ["M9", 146.5, 136.42], ["M9", 146.5, 138.42],
  ["M9", 146.5, 140.42], ["M9", 146.5, 142.42], ["M9", 152.5, 128.42], ["M9", 152.5, 130.42], ["M9", 152.5, 132.42], ["M9", 152.5, 134.42],
  ["M9", 152.5, 136.42], ["M9", 152.5, 138.42], ["M9", 152.5, 140.42], ["M9", 152.5, 142.42], ["M9", 188.5, 128.42], ["M9", 188.5, 130.42],
  ["M9", 188.5, 132.42], ["M9", 188.5, 134.42], ["M9", 188.5, 136.42], ["M9", 188.5, 138.42], ["M9", 188.5, 140.42], ["M9", 188.5, 142.42],
  ["M9", 20.5, 170.42], ["M9", 20.5, 172.42], ["M9", 20.5, 174.42], ["M9", 20.5, 176.42], ["M9", 20.5, 178.42], ["M9", 20.5, 180.42],
  ["M9", 20.5, 182.42], ["M9", 20.5, 184.42], ["M9", 26.5, 170.42], ["M9", 26.5, 172.42], ["M9", 26.5, 174.42], ["M9", 26.5, 176.42],
  ["M9", 26.5, 178.42], ["M9", 26.5, 180.42], ["M9", 26.5, 182.42], ["M9", 26.5, 184.42], ["M9", 62.5, 170.42], ["M9", 62.5, 172.42],
  ["M9", 62.5, 174.42], ["M9", 62.5, 176.42], ["M9", 62.5, 178.42], ["M9", 62.5, 180.42], ["M9", 62.5, 182.42], ["M9", 62.5, 184.42],
  ["M9", 68.5, 170.42], ["M9", 68.5, 172.42], ["M9", 68.5, 174.42], ["M9", 68.5, 176.42], ["M9", 68.5, 178.42], ["M9", 68.5, 180.42],
  ["M9", 68.5, 182.42], ["M9", 68.5, 184.42], ["M9", 104.5, 170.42], ["M9", 104.5, 172.42], ["M9", 104.5, 174.42], ["M9", 104.5, 176.42],
  ["M9", 104.5, 178.42], ["M9", 104.5, 180.42], ["M9", 104.5, 182.42], ["M9", 104.5, 184.42], ["M9", 110.5, 170.42], ["M9", 110.5, 172.42],
  ["M9", 110.5, 174.42], ["M9", 110.5, 176.42], ["M9", 110.5, 178.42], ["M9", 110.5, 180.42], ["M9", 110.5, 182.42], ["M9", 110.5, 184.42],
  ["M9", 146.5, 170.42], ["M9", 146.5, 172.42], ["M9", 146.5, 174.42], ["M9", 146.5, 176.42], ["M9", 146.5, 178.42], ["M9", 146.5, 180.42],
  ["M9", 146.5, 182.42], ["M9", 146.5, 184.42], ["M9", 152.5, 170.42], ["M9", 152.5, 172.42], ["M9", 152.5, 174.42], ["M9", 152.5, 176.42],
  ["M9", 152.5, 178.42], ["M9", 152.5, 180.42], ["M9", 152.5, 182.42], ["M9", 152.5, 184.42], ["M9", 188.5, 170.42], ["M9", 188.5, 172.42],
  ["M9", 188.5, 174.42], ["M9", 188.5, 176.42], ["M9", 188.5, 178.42], ["M9", 188.5, 180.42], ["M9", 188.5, 182.42], ["M9", 188.5, 184.42],
  ["M9", 20.5, 212.42], ["M9", 20.5, 214.42], ["M9", 20.5, 216.42], ["M9", 20.5, 218.42], ["M9", 20.5, 220.42], ["M9", 20.5, 222.42],
  ["M9", 20.5, 224.42], ["M9", 20.5, 226.42], ["M9", 26.5, 212.42], ["M9", 26.5, 214.42], ["M9", 26.5, 216.42], ["M9", 26.5, 218.42],
  ["M9", 26.5, 220.42], ["M9", 26.5, 222.42], ["M9", 26.5, 224.42], ["M9", 26.5, 226.42], ["M9", 62.5, 212.42], ["M9", 62.5, 214.42],
  ["M9", 62.5, 216.42], ["M9", 62.5, 218.42], ["M9", 62.5, 220.42], ["M9", 62.5, 222.42], ["M9", 62.5, 224.42], ["M9", 62.5, 226.42],
  ["M9", 68.5, 212.42], ["M9", 68.5, 214.42], ["M9", 68.5, 216.42], ["M9", 68.5, 218.42], ["M9", 68.5, 220.42], ["M9", 68.5, 222.42],
  ["M9", 68.5, 224.42], ["M9", 68.5, 226.42], ["M9", 104.5, 212.42], ["M9", 104.5, 214.42], ["M9", 104.5, 216.42], ["M9", 104.5, 218.42],
  ["M9", 104.5, 220.42], ["M9", 104.5, 222.42], ["M9", 104.5, 224.42], ["M9", 104.5, 226.42], ["M9", 110.5, 212.42], ["M9", 110.5, 214.42],
  ["M9", 110.5, 216.42], ["M9", 110.5, 218.42], ["M9", 110.5, 220.42], ["M9", 110.5, 222.42], ["M9", 110.5, 224.42], ["M9", 110.5, 226.42],
  ["M9", 146.5, 212.42], ["M9", 146.5, 214.42], ["M9", 146.5, 216.42], ["M9", 146.5, 218.42], ["M9", 146.5, 220.42], ["M9", 146.5, 222.42],
  ["M9", 146.5, 224.42], ["M9", 146.5, 226.42], ["M9", 152.5, 212.42], ["M9", 152.5, 214.42], ["M9", 152.5, 216.42], ["M9", 152.5, 218.42],
  ["M9", 152.5, 220.42], ["M9", 152.5, 222.42], ["M9", 152.5, 224.42], ["M9", 152.5, 226.42], ["M9", 188.5, 212.42], ["M9", 188.5, 214.42],
  ["M9", 188.5, 216.42], ["M9", 188.5, 218.42], ["M9", 188.5, 220.42], ["M9", 188.5, 222.42], ["M9", 188.5, 224.42], ["M9", 188.5, 226.42],
  ["M9", 20.5, 254.42], ["M9", 20.5, 256.42], ["M9", 20.5, 258.42], ["M9", 20.5, 260.42], ["M9", 20.5, 262.42], ["M9", 20.5, 264.42],
  ["M9", 20.5, 266.42], ["M9", 20.5, 268.42], ["M9", 26.5, 254.42], ["M9", 26.5, 256.42], ["M9", 26.5, 258.42], ["M9", 26.5, 260.42],
  ["M9", 26.5, 262.42], ["M9", 26.5, 264.42], ["M9", 26.5, 266.42], ["M9", 26.5, 268.42], ["M9", 62.5, 254.42], ["M9", 62.5, 256.42],
  ["M9", 62.5, 258.42], ["M9", 62.5, 260.42], ["M9", 62.5, 262.42], ["M9", 62.5, 264.42], ["M9", 62.5, 266.42], ["M9", 62.5, 268.42],
  ["M9", 68.5, 254.42], ["M9", 68.5, 256.42], ["M9", 68.5, 258.42], ["M9", 68.5, 260.42], ["M9", 68.5, 262.42], ["M9", 68.5, 264.42],
  ["M9", 68.5, 266.42], ["M9", 68.5, 268.42], ["M9", 104.5, 254.42], ["M9", 104.5, 256.42], ["M9", 104.5, 258.42], ["M9", 104.5, 260.42],
  ["M9", 104.5, 262.42], ["M9", 104.5, 264.42], ["M9", 104.5, 266.42], ["M9", 104.5, 268.42], ["M9", 110.5, 254.42], ["M9", 110.5, 256.42],
  ["M9", 110.5, 258.42], ["M9", 110.5, 260.42], ["M9", 110.5, 262.42], ["M9", 110.5, 264.42], ["M9", 110.5, 266.42], ["M9", 110.5, 268.42],
  ["M9", 146.5, 254.42], ["M9", 146.5, 256.42], ["M9", 146.5, 258.42], ["M9", 146.5, 260.42], ["M9", 146.5, 262.42], ["M9", 146.5, 264.42],
  ["M9", 146.5, 266.42], ["M9", 146.5, 268.42], ["M9", 152.5, 254.42], ["M9", 152.5, 256.42], ["M9", 152.5, 258.42], ["M9", 152.5, 260.42],
  ["M9", 152.5, 262.42], ["M9", 152.5, 264.42], ["M9", 152.5, 266.42], ["M9", 152.5, 268.42], ["M9", 188.5, 254.42], ["M9", 188.5, 256.42],
  ["M9", 188.5, 258.42], ["M9", 188.5, 260.42], ["M9", 188.5, 262.42], ["M9", 188.5, 264.42], ["M9", 188.5, 266.42], ["M9", 188.5, 268.42],
  ["M9", 20.5, 296.42], ["M9", 20.5, 298.42], ["M9", 20.5, 300.42], ["M9", 20.5, 302.42], ["M9", 20.5, 304.42], ["M9", 20.5, 306.42],
  ["M9", 20.5, 308.42], ["M9", 20.5, 310.42], ["M9", 26.5, 296.42], ["M9", 26.5, 298.42], ["M9", 26.5, 300.42], ["M9", 26.5, 302.42],
  ["M9", 26.5, 304.42], ["M9", 26.5, 306.42], ["M9", 26.5, 308.42], ["M9", 26.5, 310.42], ["M9", 62.5, 296.42], ["M9", 62.5, 298.42],
  ["M9", 62.5, 300.42], ["M9", 62.5, 302.42], ["M9", 62.5, 304.42], ["M9", 62.5, 306.42], ["M9", 62.5, 308.42], ["M9", 62.5, 310.42],
  ["M9", 68.5, 296.42], ["M9", 68.5, 298.42], ["M9", 68.5, 300.42], ["M9", 68.5, 302.42], ["M9", 68.5, 304.42], ["M9", 68.5, 306.42],
  ["M9", 68.5, 308.42], ["M9", 68.5, 310.42], ["M9", 104.5, 296.42], ["M9", 104.5, 298.42], ["M9", 104.5, 300.42], ["M9", 104.5, 302.42],
  ["M9", 104.5, 304.42], ["M9", 104.5, 306.42], ["M9", 104.5, 308.42], ["M9", 104.5, 310.42], ["M9", 110.5, 296.42], ["M9", 110.5, 298.42],
  ["M9", 110.5, 300.42], ["M9", 110.5, 302.42], ["M9", 110.5, 304.42], ["M9", 110.5, 306.42], ["M9", 110.5, 308.42], ["M9", 110.5, 310.42],
  ["M9", 146.5, 296.42], ["M9", 146.5, 298.42], ["M9", 146.5, 300.42], ["M9", 146.5, 302.42], ["M9", 146.5, 304.42], ["M9", 146.5, 306.42],
  ["M9", 146.5, 308.42], ["M9", 146.5, 310.42], ["M9", 152.5, 296.42], ["M9", 152.5, 298.42], ["M9", 152.5, 300.42], ["M9", 152.5, 302.42],
  ["M9", 152.5, 304.42], ["M9", 152.5, 306.42], ["M9", 152.5, 308.42], ["M9", 152.5, 310.42], ["M9", 188.5, 296.42], ["M9", 188.5, 298.42],
  ["M9", 188.5, 300.42], ["M9", 188.5, 302.42], ["M9", 188.5, 304.42], ["M9", 188.5, 306.42], ["M9", 188.5, 308.42], ["M9", 188.5, 310.42],
  ["M9", 20.5, 338.42], ["M9", 20.5, 340.42], ["M9", 20.5, 342.42], ["M9", 20.5, 344.42], ["M9", 20.5, 346.42], ["M9", 20.5, 348.42],
  ["M9", 20.5, 350.42], ["M9", 20.5, 352.42], ["M9", 26.5, 338.42], ["M9", 26.5, 340.42], ["M9", 26.5, 342.42], ["M9", 26.5, 344.42],
  ["M9", 26.5, 346.42], ["M9", 26.5, 348.42], ["M9", 26.5, 350.42], ["M9", 26.5, 352.42], ["M9", 62.5, 338.42], ["M9", 62.5, 340.42],
  ["M9", 62.5, 342.42], ["M9", 62.5, 344.42], ["M9", 62.5, 346.42], ["M9", 62.5, 348.42], ["M9", 62.5, 350.42], ["M9", 62.5, 352.42],
  ["M9", 68.5, 338.42], ["M9", 68.5, 340.42], ["M9", 68.5, 342.42], ["M9", 68.5, 344.42], ["M9", 68.5, 346.42], ["M9", 68.5, 348.42],
  ["M9", 68.5, 350.42], ["M9", 68.5, 352.42], ["M9", 104.5, 338.42], ["M9", 104.5, 340.42], ["M9", 104.5, 342.42], ["M9", 104.5, 344.42],
  ["M9", 104.5, 346.42], ["M9", 104.5, 348.42], ["M9", 104.5, 350.42], ["M9", 104.5, 352.42], ["M9", 110.5, 338.42], ["M9", 110.5, 340.42],
  ["M9", 110.5, 342.42], ["M9", 110.5, 344.42], ["M9", 110.5, 346.42], ["M9", 110.5, 348.42], ["M9", 110.5, 350.42], ["M9", 110.5, 352.42],
  ["M9", 146.5, 338.42], ["M9", 146.5, 340.42], ["M9", 146.5, 342.42], ["M9", 146.5, 344.42], ["M9", 146.5, 346.42], ["M9", 146.5, 348.42],
  ["M9", 146.5, 350.42], ["M9", 146.5, 352.42], ["M9", 152.5, 338.42], ["M9", 152.5, 340.42], ["M9", 152.5, 342.42], ["M9", 152.5, 344.42],
  ["M9", 152.5, 346.42], ["M9", 152.5, 348.42], ["M9", 152.5, 350.42], ["M9", 152.5, 352.42], ["M9", 188.5, 338.42], ["M9", 188.5, 340.42],
  ["M9", 188.5, 342.42], ["M9", 188.5, 344.42], ["M9", 188.5, 346.42], ["M9", 188.5, 348.42], ["M9", 188.5, 350.42], ["M9", 188.5, 352.42],
]

# COVERAGE
[[coverage.exclude]]
module = "txpc_interpolator"
text = ["rounded > 22'sd32767", "rounded < -22'sd32768"]
reason = "The cubic B-spline weights are non-negative and sum to one, and the floors in the Horner steps lower s0 by less than 3/96 of an LSB, so the rounded output stays within [-32768, 32767] and the clamp never acts."

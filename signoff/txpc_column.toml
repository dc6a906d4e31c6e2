include = "signoff/txpc_column.limits.toml"
design = "designs/txpc_column.json"

[files]
synth = "build/txpc_column/synth.v"
def = "build/txpc_column/final.def"
gds = "build/txpc_column/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txpc_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txpc_column_shift.sdc"]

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
# The column is laid out with a copy of the block's abstract whose
# obstructions are clipped to the outline, so sign-off reads that copy.
[[macro]]
name = "txpc"
lef = "build/txpc_column/txpc.lef"
gds = "build/txpc/final.gds"
lib = { slow = "build/txpc/views/txpc_SS.lib", typical = "build/txpc/views/txpc_TT.lib", fast = "build/txpc/views/txpc_FF.lib" }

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
# Bumps of 16 um stand 43.2 um apart for each rail, each centred on an M9
# strap of its rail, with the VSS array offset by 21.6 um in y. A bump feeds
# its strap at three points under the pad.
sources.VDD = [
  ["M9", 3.6, 14.6], ["M9", 3.6, 21.6], ["M9", 3.6, 28.6], ["M9", 3.6, 57.8], ["M9", 3.6, 64.8], ["M9", 3.6, 71.8],
  ["M9", 3.6, 101.0], ["M9", 3.6, 108.0], ["M9", 3.6, 115.0], ["M9", 3.6, 144.2], ["M9", 3.6, 151.2], ["M9", 3.6, 158.2],
  ["M9", 3.6, 187.4], ["M9", 3.6, 194.4], ["M9", 3.6, 201.4], ["M9", 3.6, 230.6], ["M9", 3.6, 237.6], ["M9", 3.6, 244.6],
  ["M9", 3.6, 273.8], ["M9", 3.6, 280.8], ["M9", 3.6, 287.8], ["M9", 3.6, 317.0], ["M9", 3.6, 324.0], ["M9", 3.6, 331.0],
  ["M9", 3.6, 360.2], ["M9", 3.6, 367.2], ["M9", 3.6, 374.2], ["M9", 3.6, 403.4], ["M9", 3.6, 410.4], ["M9", 46.8, 14.6],
  ["M9", 46.8, 21.6], ["M9", 46.8, 28.6], ["M9", 46.8, 57.8], ["M9", 46.8, 64.8], ["M9", 46.8, 71.8], ["M9", 46.8, 101.0],
  ["M9", 46.8, 108.0], ["M9", 46.8, 115.0], ["M9", 46.8, 144.2], ["M9", 46.8, 151.2], ["M9", 46.8, 158.2], ["M9", 46.8, 187.4],
  ["M9", 46.8, 194.4], ["M9", 46.8, 201.4], ["M9", 46.8, 230.6], ["M9", 46.8, 237.6], ["M9", 46.8, 244.6], ["M9", 46.8, 273.8],
  ["M9", 46.8, 280.8], ["M9", 46.8, 287.8], ["M9", 46.8, 317.0], ["M9", 46.8, 324.0], ["M9", 46.8, 331.0], ["M9", 46.8, 360.2],
  ["M9", 46.8, 367.2], ["M9", 46.8, 374.2], ["M9", 46.8, 403.4], ["M9", 46.8, 410.4], ["M9", 90.0, 14.6], ["M9", 90.0, 21.6],
  ["M9", 90.0, 28.6], ["M9", 90.0, 57.8], ["M9", 90.0, 64.8], ["M9", 90.0, 71.8], ["M9", 90.0, 101.0], ["M9", 90.0, 108.0],
  ["M9", 90.0, 115.0], ["M9", 90.0, 144.2], ["M9", 90.0, 151.2], ["M9", 90.0, 158.2], ["M9", 90.0, 187.4], ["M9", 90.0, 194.4],
  ["M9", 90.0, 201.4], ["M9", 90.0, 230.6], ["M9", 90.0, 237.6], ["M9", 90.0, 244.6], ["M9", 90.0, 273.8], ["M9", 90.0, 280.8],
  ["M9", 90.0, 287.8], ["M9", 90.0, 317.0], ["M9", 90.0, 324.0], ["M9", 90.0, 331.0], ["M9", 90.0, 360.2], ["M9", 90.0, 367.2],
  ["M9", 90.0, 374.2], ["M9", 90.0, 403.4], ["M9", 90.0, 410.4], ["M9", 133.2, 14.6], ["M9", 133.2, 21.6], ["M9", 133.2, 28.6],
  ["M9", 133.2, 57.8], ["M9", 133.2, 64.8], ["M9", 133.2, 71.8], ["M9", 133.2, 101.0], ["M9", 133.2, 108.0], ["M9", 133.2, 115.0],
  ["M9", 133.2, 144.2], ["M9", 133.2, 151.2], ["M9", 133.2, 158.2], ["M9", 133.2, 187.4], ["M9", 133.2, 194.4], ["M9", 133.2, 201.4],
  ["M9", 133.2, 230.6], ["M9", 133.2, 237.6], ["M9", 133.2, 244.6], ["M9", 133.2, 273.8], ["M9", 133.2, 280.8], ["M9", 133.2, 287.8],
  ["M9", 133.2, 317.0], ["M9", 133.2, 324.0], ["M9", 133.2, 331.0], ["M9", 133.2, 360.2], ["M9", 133.2, 367.2], ["M9", 133.2, 374.2],
  ["M9", 133.2, 403.4], ["M9", 133.2, 410.4], ["M9", 176.4, 14.6], ["M9", 176.4, 21.6], ["M9", 176.4, 28.6], ["M9", 176.4, 57.8],
  ["M9", 176.4, 64.8], ["M9", 176.4, 71.8], ["M9", 176.4, 101.0], ["M9", 176.4, 108.0], ["M9", 176.4, 115.0], ["M9", 176.4, 144.2],
  ["M9", 176.4, 151.2], ["M9", 176.4, 158.2], ["M9", 176.4, 187.4], ["M9", 176.4, 194.4], ["M9", 176.4, 201.4], ["M9", 176.4, 230.6],
  ["M9", 176.4, 237.6], ["M9", 176.4, 244.6], ["M9", 176.4, 273.8], ["M9", 176.4, 280.8], ["M9", 176.4, 287.8], ["M9", 176.4, 317.0],
  ["M9", 176.4, 324.0], ["M9", 176.4, 331.0], ["M9", 176.4, 360.2], ["M9", 176.4, 367.2], ["M9", 176.4, 374.2], ["M9", 176.4, 403.4],
  ["M9", 176.4, 410.4],
]
sources.VSS = [
  ["M9", 22.6, 36.2], ["M9", 22.6, 43.2], ["M9", 22.6, 50.2], ["M9", 22.6, 79.4], ["M9", 22.6, 86.4], ["M9", 22.6, 93.4],
  ["M9", 22.6, 122.6], ["M9", 22.6, 129.6], ["M9", 22.6, 136.6], ["M9", 22.6, 165.8], ["M9", 22.6, 172.8], ["M9", 22.6, 179.8],
  ["M9", 22.6, 209.0], ["M9", 22.6, 216.0], ["M9", 22.6, 223.0], ["M9", 22.6, 252.2], ["M9", 22.6, 259.2], ["M9", 22.6, 266.2],
  ["M9", 22.6, 295.4], ["M9", 22.6, 302.4], ["M9", 22.6, 309.4], ["M9", 22.6, 338.6], ["M9", 22.6, 345.6], ["M9", 22.6, 352.6],
  ["M9", 22.6, 381.8], ["M9", 22.6, 388.8], ["M9", 22.6, 395.8], ["M9", 65.8, 36.2], ["M9", 65.8, 43.2], ["M9", 65.8, 50.2],
  ["M9", 65.8, 79.4], ["M9", 65.8, 86.4], ["M9", 65.8, 93.4], ["M9", 65.8, 122.6], ["M9", 65.8, 129.6], ["M9", 65.8, 136.6],
  ["M9", 65.8, 165.8], ["M9", 65.8, 172.8], ["M9", 65.8, 179.8], ["M9", 65.8, 209.0], ["M9", 65.8, 216.0], ["M9", 65.8, 223.0],
  ["M9", 65.8, 252.2], ["M9", 65.8, 259.2], ["M9", 65.8, 266.2], ["M9", 65.8, 295.4], ["M9", 65.8, 302.4], ["M9", 65.8, 309.4],
  ["M9", 65.8, 338.6], ["M9", 65.8, 345.6], ["M9", 65.8, 352.6], ["M9", 65.8, 381.8], ["M9", 65.8, 388.8], ["M9", 65.8, 395.8],
  ["M9", 109.0, 36.2], ["M9", 109.0, 43.2], ["M9", 109.0, 50.2], ["M9", 109.0, 79.4], ["M9", 109.0, 86.4], ["M9", 109.0, 93.4],
  ["M9", 109.0, 122.6], ["M9", 109.0, 129.6], ["M9", 109.0, 136.6], ["M9", 109.0, 165.8], ["M9", 109.0, 172.8], ["M9", 109.0, 179.8],
  ["M9", 109.0, 209.0], ["M9", 109.0, 216.0], ["M9", 109.0, 223.0], ["M9", 109.0, 252.2], ["M9", 109.0, 259.2], ["M9", 109.0, 266.2],
  ["M9", 109.0, 295.4], ["M9", 109.0, 302.4], ["M9", 109.0, 309.4], ["M9", 109.0, 338.6], ["M9", 109.0, 345.6], ["M9", 109.0, 352.6],
  ["M9", 109.0, 381.8], ["M9", 109.0, 388.8], ["M9", 109.0, 395.8], ["M9", 152.2, 36.2], ["M9", 152.2, 43.2], ["M9", 152.2, 50.2],
  ["M9", 152.2, 79.4], ["M9", 152.2, 86.4], ["M9", 152.2, 93.4], ["M9", 152.2, 122.6], ["M9", 152.2, 129.6], ["M9", 152.2, 136.6],
  ["M9", 152.2, 165.8], ["M9", 152.2, 172.8], ["M9", 152.2, 179.8], ["M9", 152.2, 209.0], ["M9", 152.2, 216.0], ["M9", 152.2, 223.0],
  ["M9", 152.2, 252.2], ["M9", 152.2, 259.2], ["M9", 152.2, 266.2], ["M9", 152.2, 295.4], ["M9", 152.2, 302.4], ["M9", 152.2, 309.4],
  ["M9", 152.2, 338.6], ["M9", 152.2, 345.6], ["M9", 152.2, 352.6], ["M9", 152.2, 381.8], ["M9", 152.2, 388.8], ["M9", 152.2, 395.8],
  ["M9", 195.4, 36.2], ["M9", 195.4, 43.2], ["M9", 195.4, 50.2], ["M9", 195.4, 79.4], ["M9", 195.4, 86.4], ["M9", 195.4, 93.4],
  ["M9", 195.4, 122.6], ["M9", 195.4, 129.6], ["M9", 195.4, 136.6], ["M9", 195.4, 165.8], ["M9", 195.4, 172.8], ["M9", 195.4, 179.8],
  ["M9", 195.4, 209.0], ["M9", 195.4, 216.0], ["M9", 195.4, 223.0], ["M9", 195.4, 252.2], ["M9", 195.4, 259.2], ["M9", 195.4, 266.2],
  ["M9", 195.4, 295.4], ["M9", 195.4, 302.4], ["M9", 195.4, 309.4], ["M9", 195.4, 338.6], ["M9", 195.4, 345.6], ["M9", 195.4, 352.6],
  ["M9", 195.4, 381.8], ["M9", 195.4, 388.8], ["M9", 195.4, 395.8],
]

# COVERAGE
[[coverage.exclude]]
module = "txpc_interpolator"
text = ["rounded > 22'sd32767", "rounded < -22'sd32768"]
reason = "The cubic B-spline weights are non-negative and sum to one, and the floors in the Horner steps lower s0 by less than 3/96 of an LSB, so the rounded output stays within [-32768, 32767] and the clamp never acts."

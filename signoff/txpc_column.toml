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
[[macro]]
name = "txpc"
lef = "build/txpc/views/txpc.lef"
gds = "build/txpc/views/txpc.gds"
lib = { slow = "build/txpc/views/txpc_ss.lib", typical = "build/txpc/views/txpc_tt.lib", fast = "build/txpc/views/txpc_ff.lib" }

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
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

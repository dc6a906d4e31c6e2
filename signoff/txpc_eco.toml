include = "signoff/txpc.limits.toml"
design = "designs/txpc_eco.json"

[files]
synth = "build/txpc_eco/synth.v"
def = "build/txpc_eco/final.def"
gds = "build/txpc_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txpc_shift.sdc"]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# FUNCTIONAL PORT BUDGETS
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_slot_strobe", "s_time_base", "n_slot_strobe", "n_time_base"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["s_apb_*", "n_apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["s_scan_in", "n_scan_out"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# SHIFT PORT BUDGETS
[[timing.port]]
name = ["in_*", "out_*", "s_slot_strobe", "s_time_base", "n_slot_strobe", "n_time_base", "s_apb_*", "n_apb_*", "s_scan_in", "n_scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# MACROS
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
scheme = "reset"
from = ["s_rst_n", "s_presetn"]
modes = ["func"]
reason = "Asynchronous resets at the pins, each asserted into the two-flop synchronizer of its own domain and released through it."

[[crossing]]
scheme = "reset"
from = ["s_rst_n", "s_presetn"]
modes = ["shift"]
reason = "The synchronizers have no scan bypass and stay out of the chains, so shift sees the functional reset structure."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_cmd_handshake.acknowledge"]
reason = "Request and acknowledge levels of the four-phase command handshake, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_kind", "u_apb_regs.held_address", "u_apb_regs.held_wdata", "u_cmd_handshake.acknowledge_rdata"]
reason = "Command and read data are held while the request or acknowledge is high, and captured only on the synchronized level."

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_handshake.core_reset"]
reason = "Single-bit core-reset status for the APB side, held long enough to be seen, through a two-flop synchronizer."

# SCAN
[[inserted]]
hold = { s_scan_en = 0 }
ports = ["s_scan_in*", "n_scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties the scan outputs low."

# POWER
[power]
workload = "test=workload,figures"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "unread_input"
names = ["s_apb_penable"]
reason = "The completer starts a transfer on PSEL alone and answers in the access phase, so that a copy whose reset is released one cycle after the copy below still answers an access whose setup phase it missed. PENABLE carries no information it needs."

# COVERAGE
[[coverage.exclude]]
module = "txpc_interpolator"
text = ["rounded > 22'sd32767", "rounded < -22'sd32768"]
reason = "The cubic B-spline weights are non-negative and sum to one, and the floors in the Horner steps lower s0 by less than 3/96 of an LSB, so the rounded output stays within [-32768, 32767] and the clamp never acts."

# OUTLINE FIXED AT RTL FREEZE
[[goal]]
figure = "die_width_um"
min = 199.854
max = 199.854

[[goal]]
figure = "die_height_um"
min = 99.9
max = 99.9

# METAL-ONLY CHANGE ON RELEASE 1.1
[frozen]
start = "build/txpc/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# Sign-off holds every listed layer to the start, so the list names the
# masks that stay. The change itself is on M1 to M6 and V1 to V5.
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "The change adds STATUS[4] OUTPUT_STALL, REVISION 0x0102 and the early clear of in_ready and s_apb_pready after the base layers of 1.1 are on wafer. It connects spare cells and REVISION partner ties that 1.1 placed and tied, and routes only the touched nets, below M7, because the D net of in_ready reaches M6."

[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

# COMMITTED VIEWS
# make eco-update-views copies them from the build into views/eco/.
[[rebuilt]]
committed = "views/eco/txpc.lef"
built = "build/txpc_eco/views/txpc.lef"

[[rebuilt]]
committed = "views/eco/txpc_SS.lib"
built = "build/txpc_eco/views/txpc_SS.lib"

[[rebuilt]]
committed = "views/eco/txpc_TT.lib"
built = "build/txpc_eco/views/txpc_TT.lib"

[[rebuilt]]
committed = "views/eco/txpc_FF.lib"
built = "build/txpc_eco/views/txpc_FF.lib"

[[rebuilt]]
committed = "views/eco/txpc_pins.csv"
built = "build/txpc_eco/views/txpc_pins.csv"

[[rebuilt]]
committed = "views/eco/txpc_func_SS.sdc"
built = "build/txpc_eco/views/txpc_func_SS.sdc"

[[rebuilt]]
committed = "views/eco/txpc_func_TT.sdc"
built = "build/txpc_eco/views/txpc_func_TT.sdc"

[[rebuilt]]
committed = "views/eco/txpc_func_FF.sdc"
built = "build/txpc_eco/views/txpc_func_FF.sdc"

[[rebuilt]]
committed = "views/eco/txpc_shift_SS.sdc"
built = "build/txpc_eco/views/txpc_shift_SS.sdc"

[[rebuilt]]
committed = "views/eco/txpc_shift_TT.sdc"
built = "build/txpc_eco/views/txpc_shift_TT.sdc"

[[rebuilt]]
committed = "views/eco/txpc_shift_FF.sdc"
built = "build/txpc_eco/views/txpc_shift_FF.sdc"

[[rebuilt]]
committed = "views/eco/txpc_spares.csv"
built = "build/txpc_eco/views/txpc_spares.csv"

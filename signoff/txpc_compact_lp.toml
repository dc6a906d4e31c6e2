include = "signoff/txpc_compact_lp.limits.toml"
design = "designs/txpc_compact_lp.json"

[files]
synth = "build/txpc_compact_lp/synth.v"
def = "build/txpc_compact_lp/final.def"
gds = "build/txpc_compact_lp/final.gds"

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

[[allow]]
what = "unread_input"
names = ["s_apb_penable"]
reason = "The completer starts a transfer on PSEL alone and answers in the access phase, so that a copy whose reset is released one cycle after the copy below still answers an access whose setup phase it missed. PENABLE carries no information it needs."

# COVERAGE
[[coverage.exclude]]
module = "txpc_interpolator"
text = ["rounded > 22'sd32767", "rounded < -22'sd32768"]
reason = "The cubic B-spline weights are non-negative and sum to one, and the floors in the Horner steps lower s0 by less than 3/96 of an LSB, so the rounded output stays within [-32768, 32767] and the clamp never acts."

# COMMITTED VIEWS
# make lp-update-views copies them from the build into views/compact_lp/.
[[rebuilt]]
committed = "views/compact_lp/txpc.lef"
built = "build/txpc_compact_lp/views/txpc.lef"

[[rebuilt]]
committed = "views/compact_lp/txpc_SS.lib"
built = "build/txpc_compact_lp/views/txpc_SS.lib"

[[rebuilt]]
committed = "views/compact_lp/txpc_TT.lib"
built = "build/txpc_compact_lp/views/txpc_TT.lib"

[[rebuilt]]
committed = "views/compact_lp/txpc_FF.lib"
built = "build/txpc_compact_lp/views/txpc_FF.lib"

[[rebuilt]]
committed = "views/compact_lp/txpc_pins.csv"
built = "build/txpc_compact_lp/views/txpc_pins.csv"

[[rebuilt]]
committed = "views/compact_lp/txpc_func_SS.sdc"
built = "build/txpc_compact_lp/views/txpc_func_SS.sdc"

[[rebuilt]]
committed = "views/compact_lp/txpc_func_TT.sdc"
built = "build/txpc_compact_lp/views/txpc_func_TT.sdc"

[[rebuilt]]
committed = "views/compact_lp/txpc_func_FF.sdc"
built = "build/txpc_compact_lp/views/txpc_func_FF.sdc"

[[rebuilt]]
committed = "views/compact_lp/txpc_shift_SS.sdc"
built = "build/txpc_compact_lp/views/txpc_shift_SS.sdc"

[[rebuilt]]
committed = "views/compact_lp/txpc_shift_TT.sdc"
built = "build/txpc_compact_lp/views/txpc_shift_TT.sdc"

[[rebuilt]]
committed = "views/compact_lp/txpc_shift_FF.sdc"
built = "build/txpc_compact_lp/views/txpc_shift_FF.sdc"

[[rebuilt]]
committed = "views/compact_lp/txpc_spares.csv"
built = "build/txpc_compact_lp/views/txpc_spares.csv"

# REGISTERS THAT SYNTHESIS DROPS
# Synthesis of the revision keeps registers by name but drops those that can
# load only one constant (the adder trees' zero and rounding terms and the
# partial products' constant low bits), and then those that load only sums of
# such constants. These 102 have no partner in the netlist. The equivalence
# proof of the placed netlist against the revision's RTL passes with them gone
# (make lp-equiv), and the registers that they feed rest on the random runs.
[[retimed]]
registers = [
  "u_fir.g_rail[1].second_sum[2][3]", "u_fir.g_rail[1].second_sum[2][2]", "u_fir.g_rail[1].second_sum[2][0]", "u_fir.g_rail[1].second_sum[0][31]",
  "u_fir.g_rail[0].second_sum[2][3]", "u_fir.g_rail[0].second_sum[2][2]", "u_fir.g_rail[0].second_sum[2][0]", "u_fir.g_rail[0].second_sum[0][31]",
  "u_rotator.i_sum_q[2]", "u_rotator.i_sum_q[1]", "u_rotator.i_sum_q[0]", "u_rotator.q_sum_q[2]",
  "u_rotator.q_sum_q[1]", "u_rotator.q_sum_q[0]", "u_interpolator.g_rail[1].scale_sum_q[5]", "u_interpolator.g_rail[1].scale_sum_q[4]",
  "u_interpolator.g_rail[1].scale_sum_q[3]", "u_interpolator.g_rail[1].scale_sum_q[2]", "u_interpolator.g_rail[1].scale_sum_q[1]", "u_interpolator.g_rail[1].scale_sum_q[0]",
  "u_interpolator.g_rail[0].scale_sum_q[5]", "u_interpolator.g_rail[0].scale_sum_q[4]", "u_interpolator.g_rail[0].scale_sum_q[3]", "u_interpolator.g_rail[0].scale_sum_q[2]",
  "u_interpolator.g_rail[0].scale_sum_q[1]", "u_interpolator.g_rail[0].scale_sum_q[0]", "u_interpolator.g_rail[0].u_step2.sum_q[4]", "u_interpolator.g_rail[0].u_step2.sum_q[3]",
  "u_interpolator.g_rail[0].u_step2.sum_q[2]", "u_interpolator.g_rail[0].u_step2.sum_q[1]", "u_interpolator.g_rail[0].u_step2.sum_q[0]", "u_interpolator.g_rail[0].u_step2.partial_q[2]",
  "u_interpolator.g_rail[0].u_step2.partial_q[1]", "u_interpolator.g_rail[0].u_step2.partial_q[0]", "u_interpolator.g_rail[0].u_step1.sum_q[4]", "u_interpolator.g_rail[0].u_step1.sum_q[3]",
  "u_interpolator.g_rail[0].u_step1.sum_q[2]", "u_interpolator.g_rail[0].u_step1.sum_q[1]", "u_interpolator.g_rail[0].u_step1.sum_q[0]", "u_interpolator.g_rail[0].u_step1.partial_q[2]",
  "u_interpolator.g_rail[0].u_step1.partial_q[1]", "u_interpolator.g_rail[0].u_step1.partial_q[0]", "u_interpolator.g_rail[0].u_step0.sum_q[4]", "u_interpolator.g_rail[0].u_step0.sum_q[3]",
  "u_interpolator.g_rail[0].u_step0.sum_q[2]", "u_interpolator.g_rail[0].u_step0.sum_q[1]", "u_interpolator.g_rail[0].u_step0.sum_q[0]", "u_interpolator.g_rail[0].u_step0.partial_q[2]",
  "u_interpolator.g_rail[0].u_step0.partial_q[1]", "u_interpolator.g_rail[0].u_step0.partial_q[0]", "u_interpolator.g_rail[1].u_step0.sum_q[4]", "u_interpolator.g_rail[1].u_step0.sum_q[3]",
  "u_interpolator.g_rail[1].u_step0.sum_q[2]", "u_interpolator.g_rail[1].u_step0.sum_q[1]", "u_interpolator.g_rail[1].u_step0.sum_q[0]", "u_interpolator.g_rail[1].u_step0.partial_q[2]",
  "u_interpolator.g_rail[1].u_step0.partial_q[1]", "u_interpolator.g_rail[1].u_step0.partial_q[0]", "u_interpolator.g_rail[1].u_step1.sum_q[4]", "u_interpolator.g_rail[1].u_step1.sum_q[3]",
  "u_interpolator.g_rail[1].u_step1.sum_q[2]", "u_interpolator.g_rail[1].u_step1.sum_q[1]", "u_interpolator.g_rail[1].u_step1.sum_q[0]", "u_interpolator.g_rail[1].u_step1.partial_q[2]",
  "u_interpolator.g_rail[1].u_step1.partial_q[1]", "u_interpolator.g_rail[1].u_step1.partial_q[0]", "u_interpolator.g_rail[1].u_step2.sum_q[4]", "u_interpolator.g_rail[1].u_step2.sum_q[3]",
  "u_interpolator.g_rail[1].u_step2.sum_q[2]", "u_interpolator.g_rail[1].u_step2.sum_q[1]", "u_interpolator.g_rail[1].u_step2.sum_q[0]", "u_interpolator.g_rail[1].u_step2.partial_q[2]",
  "u_interpolator.g_rail[1].u_step2.partial_q[1]", "u_interpolator.g_rail[1].u_step2.partial_q[0]", "u_fir.g_rail[0].first_sum[464]", "u_fir.g_rail[0].first_sum[462]",
  "u_fir.g_rail[0].first_sum[364]", "u_fir.g_rail[0].first_sum[363]", "u_fir.g_rail[0].first_sum[332]", "u_fir.g_rail[0].first_sum[330]",
  "u_fir.g_rail[0].first_sum[299]", "u_fir.g_rail[0].first_sum[298]", "u_fir.g_rail[0].first_sum[297]", "u_fir.g_rail[0].first_sum[264]",
  "u_fir.g_rail[0].first_sum[234]", "u_fir.g_rail[0].first_sum[233]", "u_fir.g_rail[0].first_sum[231]", "u_fir.g_rail[1].first_sum[464]",
  "u_fir.g_rail[1].first_sum[462]", "u_fir.g_rail[1].first_sum[364]", "u_fir.g_rail[1].first_sum[363]", "u_fir.g_rail[1].first_sum[332]",
  "u_fir.g_rail[1].first_sum[330]", "u_fir.g_rail[1].first_sum[299]", "u_fir.g_rail[1].first_sum[298]", "u_fir.g_rail[1].first_sum[297]",
  "u_fir.g_rail[1].first_sum[264]", "u_fir.g_rail[1].first_sum[234]", "u_fir.g_rail[1].first_sum[233]", "u_fir.g_rail[1].first_sum[231]",
  "u_fir.g_rail[1].second_sum[0][32]", "u_fir.g_rail[0].second_sum[0][32]",
]
reason = "Synthesis drops registers that can load only a constant, and the sums of such registers, which the register-by-register proof cannot pair; the list is the rtl check's own list of RTL registers without a partner"

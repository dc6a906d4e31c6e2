# CLOCKS
create_clock -name clk -period 800.0 [get_ports clk]
create_clock -name pclk -period 5000.0 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# SCAN ENABLE
# Functional operation holds scan shift off. The same pin is the test enable
# of every root clock gate, so the gates are timed on their functional enable.
set_case_analysis 0 [get_ports s_scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3.0 [all_outputs]
# n_scan_en drives the s_scan_en pin of the next copy, which presents at
# most 0.76 fF in the views (0.66 fF at SS), and the seam between the two
# pins extracts at 0 fF. The 3 fF of every output therefore covers it.
set_load 3.0 [get_ports n_scan_en]

# CLOCK CROSSINGS
# clk and pclk are asynchronous, and every path between them ends in a
# synchronizer or on data held by the command handshake. The data path is
# bounded to one core period so that held data settles before its request
# leaves the two-flop synchronizer, and hold is not checked across.
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS AND FEEDTHROUGHS
# Both resets are asynchronous at the pins and go only to their two-flop
# synchronizers, so they are bounded to one core period without a removal check.
set_max_delay -ignore_clock_latency 800.0 -from [get_ports {s_rst_n s_presetn}]
set_false_path -hold -from [get_ports {s_rst_n s_presetn}]

# The reset feedthroughs are bounded to 150 ps a copy, so that a column of
# four passes a reset edge end to end within one core period.
set_max_delay 150 -from [get_ports s_rst_n] -to [get_ports n_rst_n]
set_max_delay 150 -from [get_ports s_presetn] -to [get_ports n_presetn]

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# WEST SAMPLE INPUT
set_input_delay {*}$core_reference -max 400 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_reference -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core_reference -max 400 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0 [get_ports in_ready]

# EAST SAMPLE OUTPUT
set_output_delay {*}$core_reference -max 355 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_reference -min 0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$core_reference -max 355 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0 [get_ports out_ready]

# SLOT STROBE AND TIME BASE
set_input_delay {*}$core_reference -max 320 [get_ports {s_slot_strobe s_time_base[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {s_slot_strobe s_time_base[*]}]
set_output_delay {*}$core_reference -max 320 [get_ports {n_slot_strobe n_time_base[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {n_slot_strobe n_time_base[*]}]

# SCAN CHAINS
# The scan-in pins still reach their flops here, because the scan flops keep
# an unconditional check on SI. The clk chains take the strobe's hop budget.
set core_scan_in [get_ports {s_scan_in[0] s_scan_in[1] s_scan_in[2] s_scan_in[3] s_scan_in[4] s_scan_in[5] s_scan_in[6] s_scan_in[7]}]
set core_scan_out [get_ports {n_scan_out[0] n_scan_out[1] n_scan_out[2] n_scan_out[3] n_scan_out[4] n_scan_out[5] n_scan_out[6] n_scan_out[7]}]
set_input_delay {*}$core_reference -max 320 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 320 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$apb_reference -max 2500 [get_ports {s_scan_in[8]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {s_scan_in[8]}]
set_output_delay {*}$apb_reference -max 2500 [get_ports {n_scan_out[8]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {n_scan_out[8]}]

# APB COMPLETER, SOUTH
set_input_delay {*}$apb_reference -max 2500 [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr[*] s_apb_pwdata[*]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr[*] s_apb_pwdata[*]}]
set_output_delay {*}$apb_reference -max 2500 [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr}]
set_output_delay {*}$apb_reference -min 0 [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr}]

# APB REQUESTER, NORTH
set_output_delay {*}$apb_reference -max 2500 [get_ports {n_apb_psel n_apb_penable n_apb_pwrite n_apb_paddr[*] n_apb_pwdata[*]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {n_apb_psel n_apb_penable n_apb_pwrite n_apb_paddr[*] n_apb_pwdata[*]}]
set_input_delay {*}$apb_reference -max 2500 [get_ports {n_apb_prdata[*] n_apb_pready n_apb_pslverr}]
set_input_delay {*}$apb_reference -min 0 [get_ports {n_apb_prdata[*] n_apb_pready n_apb_pslverr}]

# CLOCKS
create_clock -name clk -period 5000.0 [get_ports clk]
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
# Shift mode holds scan enable high. Every root clock gate is then open
# through its test enable, and every scan flop takes SI.
set_case_analysis 1 [get_ports s_scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3.0 [all_outputs]
# n_scan_en drives the s_scan_en pin of the next copy, which presents at
# most 0.76 fF in the views (0.66 fF at SS), and the seam between the two
# pins extracts at 0 fF. The 3 fF of every output therefore covers it.
set_load 3.0 [get_ports n_scan_en]

# CLOCK CROSSINGS
# The chains never cross between clk and pclk, and the functional crossings
# keep the bound of functional mode. Hold is not checked across.
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS AND FEEDTHROUGHS
# Both resets are asynchronous at the pins and go only to their two-flop
# synchronizers, so they are bounded to one core period without a removal check.
set_max_delay -ignore_clock_latency 800.0 -from [get_ports {s_rst_n s_presetn}]
set_false_path -hold -from [get_ports {s_rst_n s_presetn}]

# The reset feedthroughs keep their functional bound of 150 ps a copy.
set_max_delay 150 -from [get_ports s_rst_n] -to [get_ports n_rst_n]
set_max_delay 150 -from [get_ports s_presetn] -to [get_ports n_presetn]

# MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

# SCAN CHAINS
set core_scan_in [get_ports {s_scan_in[0] s_scan_in[1] s_scan_in[2] s_scan_in[3] s_scan_in[4] s_scan_in[5] s_scan_in[6] s_scan_in[7]}]
set core_scan_out [get_ports {n_scan_out[0] n_scan_out[1] n_scan_out[2] n_scan_out[3] n_scan_out[4] n_scan_out[5] n_scan_out[6] n_scan_out[7]}]
set_input_delay {*}$core_reference -max 2500 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 2500 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$apb_reference -max 2500 [get_ports {s_scan_in[8]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {s_scan_in[8]}]
set_output_delay {*}$apb_reference -max 2500 [get_ports {n_scan_out[8]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {n_scan_out[8]}]

# CORE CLOCK PORTS
set core_inputs [get_ports {in_data[*] in_valid out_ready s_slot_strobe s_time_base[*]}]
set core_outputs [get_ports {in_ready out_data[*] out_valid n_slot_strobe n_time_base[*]}]
set_input_delay {*}$core_reference -max 2500 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2500 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr[*] s_apb_pwdata[*] n_apb_prdata[*] n_apb_pready n_apb_pslverr}]
set apb_outputs [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr n_apb_psel n_apb_penable n_apb_pwrite n_apb_paddr[*] n_apb_pwdata[*]}]
set_input_delay {*}$apb_reference -max 2500 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 2500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

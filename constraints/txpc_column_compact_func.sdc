# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name pclk -period 5000.0 [get_ports pclk]

# PORT CLOCKS
# Every register of the column sits inside a copy, so the port budgets count
# from virtual clocks whose source latency is the copies' mean register
# arrival, as the flat timing run of the routed column measures it at each
# corner (clk through the column's trunk and a copy's tree, pclk likewise).
# The layout flow has no corner role and takes the slow figures.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set core_register_arrival [dict get {slow 257.6 typical 199.8 fast 168.6} $corner_role]
set apb_register_arrival [dict get {slow 170.4 typical 135.5 fast 116.8} $corner_role]
create_clock -name clk_virtual -period 888.9
create_clock -name pclk_virtual -period 5000.0
set_clock_latency -source $core_register_arrival [get_clocks clk_virtual]
set_clock_latency -source $apb_register_arrival [get_clocks pclk_virtual]

set_clock_uncertainty -setup 27 [get_clocks {clk pclk clk_virtual pclk_virtual}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk clk_virtual pclk_virtual}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# Functional operation holds scan shift off in every copy.
set_case_analysis 0 [get_ports s_scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10.0 [all_outputs]

# RESETS
# Both resets are asynchronous and pass through the copies' feedthroughs to
# each copy's own synchronizer. The copies' views have no check on the reset
# pins, so the bound ends at those pins. At 600 ps the top copy sees a reset
# edge within one core period of the column's pin.
set_max_delay 600 -from [get_ports s_rst_n] -to [get_pins {*u_txpc/s_rst_n}]
set_max_delay 600 -from [get_ports s_presetn] -to [get_pins {*u_txpc/s_presetn}]

# SAMPLE STREAMS
set_input_delay -clock clk_virtual -max 400 [get_ports {in?_data[*] in?_valid}]
set_input_delay -clock clk_virtual -min 0 [get_ports {in?_data[*] in?_valid}]
set_output_delay -clock clk_virtual -max 400 [get_ports {in?_ready}]
set_output_delay -clock clk_virtual -min 0 [get_ports {in?_ready}]
set_output_delay -clock clk_virtual -max 355 [get_ports {out?_data[*] out?_valid}]
set_output_delay -clock clk_virtual -min 0 [get_ports {out?_data[*] out?_valid}]
set_input_delay -clock clk_virtual -max 355 [get_ports {out?_ready}]
set_input_delay -clock clk_virtual -min 0 [get_ports {out?_ready}]

# SLOT STROBE AND TIME BASE
set_input_delay -clock clk_virtual -max 320 [get_ports {s_slot_strobe s_time_base[*]}]
set_input_delay -clock clk_virtual -min 0 [get_ports {s_slot_strobe s_time_base[*]}]

# SCAN CHAINS
set core_scan_in [get_ports {s_scan_in[0] s_scan_in[1] s_scan_in[2] s_scan_in[3] s_scan_in[4] s_scan_in[5] s_scan_in[6] s_scan_in[7]}]
set core_scan_out [get_ports {n_scan_out[0] n_scan_out[1] n_scan_out[2] n_scan_out[3] n_scan_out[4] n_scan_out[5] n_scan_out[6] n_scan_out[7]}]
set_input_delay -clock clk_virtual -max 320 $core_scan_in
set_input_delay -clock clk_virtual -min 0 $core_scan_in
set_output_delay -clock clk_virtual -max 320 $core_scan_out
set_output_delay -clock clk_virtual -min 0 $core_scan_out
set_input_delay -clock pclk_virtual -max 2500 [get_ports {s_scan_in[8]}]
set_input_delay -clock pclk_virtual -min 0 [get_ports {s_scan_in[8]}]
set_output_delay -clock pclk_virtual -max 2500 [get_ports {n_scan_out[8]}]
set_output_delay -clock pclk_virtual -min 0 [get_ports {n_scan_out[8]}]

# APB COMPLETER
set_input_delay -clock pclk_virtual -max 2500 [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr[*] s_apb_pwdata[*]}]
set_input_delay -clock pclk_virtual -min 0 [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr[*] s_apb_pwdata[*]}]
set_output_delay -clock pclk_virtual -max 2500 [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr}]
set_output_delay -clock pclk_virtual -min 0 [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr}]

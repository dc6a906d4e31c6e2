name,figure,value
txpc,bench_idle_end_ns,7636.95
txpc,bench_idle_start_ns,5914.07
txpc,bench_latency_cycles,31
txpc,bench_load_end_ns,5858.07
txpc,bench_load_start_ns,2243.39
txpc,bench_samples_per_cycle,1
txpc,cell_area_um2,7985.29
txpc,core_area_um2,19965.4
txpc,die_area_um2,19965.4
txpc,excepted_endpoints,464
txpc,exceptions,18
txpc,hold_slack_ns,0.008256
txpc,max_delays_ns,1.0389
txpc,period_ns,0.8889
txpc,power_mw,59.3424
txpc,setup_slack_ns,0.025883
txpc,synth_cells,42615
txpc,timed_endpoints,42684
txpc,wire_length_um,225166
txpc_column,cell_area_um2,43.3172
txpc_column,core_area_um2,87442.1
txpc_column,die_area_um2,87442.1
txpc_column,excepted_endpoints,16
txpc_column,exceptions,6
txpc_column,hold_slack_ns,0.03251
txpc_column,max_delays_ns,0.6
txpc_column,period_ns,0.8889
txpc_column,power_mw,237.592
txpc_column,setup_slack_ns,0.073904
txpc_column,synth_cells,2
txpc_column,timed_endpoints,1586
txpc_column,wire_length_um,3436.5

name,figure,value
txpc,bench_idle_end_ns,7681.4
txpc,bench_idle_start_ns,5958.52
txpc,bench_latency_cycles,31
txpc,bench_load_end_ns,5902.52
txpc,bench_load_start_ns,2287.84
txpc,bench_samples_per_cycle,1
txpc,cell_area_um2,8131.57
txpc,core_area_um2,19857.5
txpc,die_area_um2,19965.4
txpc,excepted_endpoints,464
txpc,exceptions,18
txpc,hold_slack_ns,0.007381
txpc,max_delays_ns,1.0389
txpc,period_ns,0.8889
txpc,power_mw,59.6016
txpc,setup_slack_ns,0.048996
txpc,synth_cells,42868
txpc,timed_endpoints,42580
txpc,wire_length_um,227452
txpc_1250,bench_idle_end_ns,7107.6
txpc_1250,bench_idle_start_ns,5557.2
txpc_1250,bench_latency_cycles,31
txpc_1250,bench_load_end_ns,5506.8
txpc_1250,bench_load_start_ns,2254
txpc_1250,bench_samples_per_cycle,1
txpc_1250,cell_area_um2,8240.54
txpc_1250,core_area_um2,19857.5
txpc_1250,die_area_um2,19965.4
txpc_1250,excepted_endpoints,464
txpc_1250,exceptions,18
txpc_1250,hold_slack_ns,0.013472
txpc_1250,max_delays_ns,0.95
txpc_1250,period_ns,0.8
txpc_1250,power_mw,66.9666
txpc_1250,setup_slack_ns,0.049341
txpc_1250,synth_cells,43671
txpc_1250,timed_endpoints,42584
txpc_1250,wire_length_um,230185
txpc_column,cell_area_um2,43.1276
txpc_column,core_area_um2,87442.1
txpc_column,die_area_um2,87442.1
txpc_column,excepted_endpoints,16
txpc_column,exceptions,6
txpc_column,hold_slack_ns,0.03953
txpc_column,max_delays_ns,0.6
txpc_column,period_ns,0.8889
txpc_column,power_mw,238.623
txpc_column,setup_slack_ns,0.069911
txpc_column,synth_cells,2
txpc_column,timed_endpoints,1586
txpc_column,wire_length_um,3432.61
txpc_column_1250,cell_area_um2,39.2639
txpc_column_1250,core_area_um2,87442.1
txpc_column_1250,die_area_um2,87442.1
txpc_column_1250,excepted_endpoints,16
txpc_column_1250,exceptions,6
txpc_column_1250,hold_slack_ns,0.040189
txpc_column_1250,max_delays_ns,0.6
txpc_column_1250,period_ns,0.8
txpc_column_1250,power_mw,268.06
txpc_column_1250,setup_slack_ns,0.047755
txpc_column_1250,synth_cells,2
txpc_column_1250,timed_endpoints,1586
txpc_column_1250,wire_length_um,3446.33
txpc_column_compact,cell_area_um2,39.1765
txpc_column_compact,core_area_um2,72738.6
txpc_column_compact,die_area_um2,72738.6
txpc_column_compact,excepted_endpoints,16
txpc_column_compact,exceptions,6
txpc_column_compact,hold_slack_ns,0.042335
txpc_column_compact,max_delays_ns,0.6
txpc_column_compact,period_ns,0.8889
txpc_column_compact,power_mw,238.033
txpc_column_compact,setup_slack_ns,0.066777
txpc_column_compact,synth_cells,2
txpc_column_compact,timed_endpoints,1586
txpc_column_compact,wire_length_um,3372.8
txpc_column_compact_lp,cell_area_um2,59.6759
txpc_column_compact_lp,core_area_um2,72738.6
txpc_column_compact_lp,die_area_um2,72738.6
txpc_column_compact_lp,excepted_endpoints,16
txpc_column_compact_lp,exceptions,6
txpc_column_compact_lp,hold_slack_ns,0.038389
txpc_column_compact_lp,max_delays_ns,0.6
txpc_column_compact_lp,period_ns,0.8889
txpc_column_compact_lp,power_mw,221.884
txpc_column_compact_lp,setup_slack_ns,0.085621
txpc_column_compact_lp,synth_cells,2
txpc_column_compact_lp,timed_endpoints,1586
txpc_column_compact_lp,wire_length_um,3403.37
txpc_column_eco,cell_area_um2,43.2443
txpc_column_eco,core_area_um2,87442.1
txpc_column_eco,die_area_um2,87442.1
txpc_column_eco,excepted_endpoints,16
txpc_column_eco,exceptions,6
txpc_column_eco,hold_slack_ns,0.03953
txpc_column_eco,max_delays_ns,0.6
txpc_column_eco,period_ns,0.8889
txpc_column_eco,power_mw,238.622
txpc_column_eco,setup_slack_ns,0.069947
txpc_column_eco,synth_cells,2
txpc_column_eco,timed_endpoints,1586
txpc_column_eco,wire_length_um,3433.03
txpc_column_kept,cell_area_um2,43.1276
txpc_column_kept,core_area_um2,87442.1
txpc_column_kept,die_area_um2,87442.1
txpc_column_kept,excepted_endpoints,16
txpc_column_kept,exceptions,6
txpc_column_kept,hold_slack_ns,0.03953
txpc_column_kept,max_delays_ns,0.6
txpc_column_kept,period_ns,0.8889
txpc_column_kept,power_mw,238.622
txpc_column_kept,setup_slack_ns,0.069947
txpc_column_kept,synth_cells,2
txpc_column_kept,timed_endpoints,1586
txpc_column_kept,wire_length_um,3432.61
txpc_compact,bench_idle_end_ns,7681.4
txpc_compact,bench_idle_start_ns,5958.52
txpc_compact,bench_latency_cycles,31
txpc_compact,bench_load_end_ns,5902.52
txpc_compact,bench_load_start_ns,2287.84
txpc_compact,bench_samples_per_cycle,1
txpc_compact,cell_area_um2,8119.98
txpc_compact,core_area_um2,16362.3
txpc_compact,die_area_um2,16460.2
txpc_compact,excepted_endpoints,464
txpc_compact,exceptions,18
txpc_compact,hold_slack_ns,0.012421
txpc_compact,max_delays_ns,1.0389
txpc_compact,period_ns,0.8889
txpc_compact,power_mw,59.4622
txpc_compact,setup_slack_ns,0.035247
txpc_compact,synth_cells,42637
txpc_compact,timed_endpoints,42584
txpc_compact,wire_length_um,210348
txpc_compact_lp,bench_idle_end_ns,7681.4
txpc_compact_lp,bench_idle_start_ns,5958.52
txpc_compact_lp,bench_latency_cycles,31
txpc_compact_lp,bench_load_end_ns,5902.52
txpc_compact_lp,bench_load_start_ns,2287.84
txpc_compact_lp,bench_samples_per_cycle,1
txpc_compact_lp,cell_area_um2,7199.76
txpc_compact_lp,cell_power_mw,28.7173
txpc_compact_lp,core_area_um2,16362.3
txpc_compact_lp,die_area_um2,16460.2
txpc_compact_lp,excepted_endpoints,464
txpc_compact_lp,exceptions,18
txpc_compact_lp,hold_slack_ns,0.006694
txpc_compact_lp,max_delays_ns,1.0389
txpc_compact_lp,period_ns,0.8889
txpc_compact_lp,power_mw,55.4201
txpc_compact_lp,setup_slack_ns,0.034863
txpc_compact_lp,synth_cells,38808
txpc_compact_lp,timed_endpoints,38290
txpc_compact_lp,wire_length_um,199131
txpc_eco,bench_idle_end_ns,7681.4
txpc_eco,bench_idle_start_ns,5958.52
txpc_eco,bench_latency_cycles,31
txpc_eco,bench_load_end_ns,5902.52
txpc_eco,bench_load_start_ns,2287.84
txpc_eco,bench_samples_per_cycle,1
txpc_eco,cell_area_um2,8131.57
txpc_eco,core_area_um2,19857.5
txpc_eco,die_area_um2,19965.4
txpc_eco,excepted_endpoints,464
txpc_eco,exceptions,18
txpc_eco,hold_slack_ns,0.006533
txpc_eco,max_delays_ns,1.0389
txpc_eco,period_ns,0.8889
txpc_eco,power_mw,59.6027
txpc_eco,setup_slack_ns,0.048996
txpc_eco,synth_cells,42537
txpc_eco,timed_endpoints,42584
txpc_eco,wire_length_um,227934

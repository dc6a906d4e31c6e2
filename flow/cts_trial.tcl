source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRIAL TREE
# Trunks are priced on M5, whose resistance is well below the platform's
# clock estimate. Clock buffers are SLVT.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION AND SKEW
report_clock_skew
report_clock_latency
report_worst_slack -max
write_def $build_dir/cts_trial.def

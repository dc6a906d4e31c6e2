source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
set_thread_count $threads
read_db $build_dir/detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers

# TREE
# Buffers are SLVT. Trunks are priced on M5, whose resistance is well below
# the platform's clock estimate. The SRAM clock pins stay with the tree
# builder, which balances them against the registers here. Hanging them on
# the nearest register leaf instead cost 30 ps of insertion and 480 more
# hold buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from a reference pin at the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_latency -corner slow
write_figures cts_tree

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_latency -corner slow
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $build_dir/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $build_dir/cts_timing.rpt
write_figures cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

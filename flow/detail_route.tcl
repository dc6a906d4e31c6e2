source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
set_thread_count $route_threads
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set report [open $build_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router violations $violations"

# The timer here still works from the global routes; the routed figures
# come with extraction in the final stage.
estimate_parasitics -global_routing
write_figures detail_route [list "drc $violations"]

write_db $build_dir/detail_route.odb
write_def $build_dir/detail_route.def

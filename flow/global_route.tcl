source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
set_thread_count $threads
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers

# GLOBAL ROUTE
# The lower layers are derated most, because pin access and the rails crowd
# them. The figures come from the congestion map of the first routed run.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
set route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
write_figures global_route_first

# REPAIR ON ROUTES
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this check has
# nothing to find. It stays so that a kit with rules fails here.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after global route"
}

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $build_dir/global_route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $build_dir/global_route_timing.rpt

# OVERFLOW
# The total is summed by layer over the gcell grid that the router leaves in
# the database. Only the router's messages hold the overflow of its first
# routes, and the reader of their text lives with the tool's files.
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in the database after global route"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set overflow 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} {
        set overflow [expr {$overflow + $excess}]
      }
    }
  }
}
set first_overflow [exec python3 tools/route_congestion.py --figure overflow_first_tracks - << $route_messages]
write_figures global_route [list [format "overflow %.0f" $overflow] "overflow_first_routes $first_overflow"]

write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def

# Detailed routing starts only from a route that nearly meets timing.
set setup_slack [worst_slack -max -corner slow]
set hold_slack [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
if {$setup_slack < $route_wns_floor || $hold_slack < 0} {
  error [format "timing at global route too far off for detailed routing: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

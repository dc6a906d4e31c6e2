source flow/column_settings.tcl
source flow/column_libraries.tcl
set_thread_count $route_threads
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The copies block M1 to M7 over their whole outline, so every frame net
# stays in the frame. The copies' north pins meet the next copy's south pins
# edge to edge and need no wire.
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set report [open $build_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router violations $violations"

# SEAMS
# A copy's north pins meet the next copy's south pins edge to edge, so the
# router lays no wire there and extraction would take those nets as open.
# Each gets one M5 stub that stays within the two pins that it joins.
set block [ord::get_db_block]
set seams 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 2 || [$net getWire] ne "NULL"} continue
  if {[lsearch -exact [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] $copy_master] < 0} continue
  set boxes [lsort -integer -index 1 [lmap iterm $iterms {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  lassign [lindex $boxes 0] x_min y_low x_max
  set y_high [lindex $boxes 1 3]
  set layer [[ord::get_db_tech] findLayer $ns_pin_layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {($x_min + $x_max) / 2}] [expr {$y_low + $half_width}]
  $encoder addPoint [expr {($x_min + $x_max) / 2}] [expr {$y_high - $half_width}]
  $encoder end
  odb::delete_dbWireEncoder $encoder
  incr seams
}
puts "seam stubs $seams"

write_db $build_dir/route.odb
write_def $build_dir/route.def

source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
set_thread_count $route_threads
read_db $build_dir/detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
# Every row is filled, so that each n-well reaches a tap. Decap cells go in
# first and the fillers close the gaps that are left.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

set block [ord::get_db_block]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filled_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr filled_sites [expr {[$master getWidth] / $site_width * [$master getHeight] / [[[lindex [$block getRows] 0] getSite] getHeight]}]
}
puts "row sites $row_sites, covered $filled_sites"
if {$filled_sites != $row_sites} {
  error "rows are not filled: [expr {$row_sites - $filled_sites}] sites left"
}

# CHECK AFTER FILL
# Decap cells carry M1 shapes, which can come too close to pin access wires
# that were laid before them.
drt::check_drc -output_file $build_dir/fill_drc.rpt
set report [open $build_dir/fill_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "violations after fill $violations"

estimate_parasitics -global_routing
write_figures fill [list "drc $violations"]

write_db $build_dir/fill.odb
write_def $build_dir/fill.def

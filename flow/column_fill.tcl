source flow/column_settings.tcl
source flow/column_libraries.tcl
set_thread_count $route_threads
read_db $build_dir/route.odb

# FILL
# Every frame row is filled, so that each n-well reaches a tap.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set filled_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr filled_sites [expr {[$master getWidth] / [$site getWidth] * [$master getHeight] / [$site getHeight]}]
}
puts "row sites $row_sites, covered $filled_sites"
if {$filled_sites != $row_sites} {
  error "rows are not filled: [expr {$row_sites - $filled_sites}] sites left"
}

drt::check_drc -output_file $build_dir/fill_drc.rpt
set report [open $build_dir/fill_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "violations after fill $violations"

write_db $build_dir/fill.odb
write_def $build_dir/fill.def

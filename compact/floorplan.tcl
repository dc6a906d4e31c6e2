source flow/floorplan.tcl

# DENSITY BUDGET
# The derivative is budgeted on the placed measure, the synthesized cells
# over the rows that are left for them. Scan, taps, spares, the clock tree
# and repair raise it by about 11 points, and the placer needs room for its
# padding on top, so a netlist over the budget stops here.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] && ![$master isBlock]} {
    set fixed_area [expr {$fixed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set free_area [expr {$row_area - $fixed_area}]
set placed_share [expr {$cell_area / $free_area}]
puts [format "free rows %.1f um2, synthesized cells %.1f um2, %.1f%% of the free rows" \
  $free_area $cell_area [expr {100 * $placed_share}]]
if {$placed_share > $placed_budget} {
  error [format "synthesized cells fill %.1f%% of the free rows, over the budget of %.0f%%" \
    [expr {100 * $placed_share}] [expr {100 * $placed_budget}]]
}

# STORE ON THE NORTH EDGE
set store_top [expr {double([[$store getBBox] yMax]) / $dbu}]
if {abs($store_top - $height) > 0.001} {
  error [format "store top at %.3f um, not on the north edge at %.3f um" $store_top $height]
}

set spoiled_block [ord::get_db_block]
set spoiled_die [$spoiled_block getDieArea]
set spoiled_site [[[lindex [$spoiled_block getRows] 0] getSite] getWidth]
$spoiled_block setDieArea [odb::new_Rect [$spoiled_die xMin] [$spoiled_die yMin] \
  [expr {[$spoiled_die xMax] + $spoiled_site}] [$spoiled_die yMax]]
puts "spoiled: the die is one site wider"

foreach inst [$spoiled_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - 2160}]
    puts "spoiled: the store is one macro grid step below the north edge"
  }
}

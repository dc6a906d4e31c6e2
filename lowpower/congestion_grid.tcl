set folder $::env(CONGESTION_DIR)
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(CONGESTION_DB) holds no gcell grid, so it was not globally routed"
}

# GCELL EDGES
set die [$block getDieArea]
set x_edges [concat [$grid getGridX] [$die xMax]]
set y_edges [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $x_edges] - 1}]
set rows [expr {[llength $y_edges] - 1}]

# LAYERS
# Usage in the grid also counts the tracks that blockages and the layer
# adjustments take, so a gcell can be full while the router's demand is low.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}
set handle [open $folder/layers.csv w]
puts $handle "layer,direction,capacity,usage,overflow,gcells_over"
foreach layer $layers {
  set capacity 0.0
  set usage 0.0
  set overflow 0.0
  set over 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set cell_capacity [$grid getCapacity $layer $x $y]
      set cell_usage [$grid getUsage $layer $x $y]
      set capacity [expr {$capacity + $cell_capacity}]
      set usage [expr {$usage + $cell_usage}]
      if {$cell_usage > $cell_capacity} {
        set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
        incr over
      }
    }
  }
  puts $handle [format "%s,%s,%.0f,%.0f,%.0f,%d" [$layer getName] [string tolower [$layer getDirection]] $capacity $usage $overflow $over]
}
close $handle

# GCELLS BY DIRECTION
set handle [open $folder/gcells.csv w]
puts $handle "column,row,x0_um,y0_um,x1_um,y1_um,h_capacity,h_usage,h_overflow,v_capacity,v_usage,v_overflow"
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set totals [dict create HORIZONTAL {0.0 0.0 0.0} VERTICAL {0.0 0.0 0.0}]
    foreach layer $layers {
      set cell_capacity [$grid getCapacity $layer $x $y]
      set cell_usage [$grid getUsage $layer $x $y]
      lassign [dict get $totals [$layer getDirection]] capacity usage overflow
      set overflow [expr {$overflow + max(0.0, $cell_usage - $cell_capacity)}]
      dict set totals [$layer getDirection] [list [expr {$capacity + $cell_capacity}] [expr {$usage + $cell_usage}] $overflow]
    }
    puts $handle [format "%d,%d,%.3f,%.3f,%.3f,%.3f,%.0f,%.0f,%.0f,%.0f,%.0f,%.0f" $x $y \
      [expr {[lindex $x_edges $x] / $dbu}] [expr {[lindex $y_edges $y] / $dbu}] \
      [expr {[lindex $x_edges $x+1] / $dbu}] [expr {[lindex $y_edges $y+1] / $dbu}] \
      {*}[dict get $totals HORIZONTAL] {*}[dict get $totals VERTICAL]]
  }
}
close $handle

# MACROS AND OUTLINE
set handle [open $folder/macros.csv w]
puts $handle "instance,master,x0_um,y0_um,x1_um,y1_um"
puts $handle [format "die,die,%.3f,%.3f,%.3f,%.3f" \
  [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $handle
puts "gcell grid of $columns x $rows written to $folder"

source flow/column_settings.tcl
source flow/column_libraries.tcl
set_thread_count $threads
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# COPY CLOCK PINS
# The copies are taken from south to north by their place in the column.
set copy_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $copy_master} {
    lappend copy_insts [list [[$inst getBBox] yMin] $inst]
  }
}
set copy_insts [lmap entry [lsort -integer -index 0 $copy_insts] {lindex $entry 1}]

proc pin_y {inst pin_name} {
  global dbu
  set box [[$inst findITerm $pin_name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Cells of the tree stand on exact sites and rows, so that the legalizer
# leaves them where the balance needs them.
proc place_fixed {inst_name x y} {
  global block dbu site_width row_height
  set inst [$block findInst $inst_name]
  set x [expr {round($x / $site_width) * $site_width}]
  set row [expr {int(floor($y / $row_height))}]
  set y [expr {$row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
  return $inst
}

# TRUNKS
# A root at the midpoint of the four clock pins drives one branch buffer
# midway between each pair of copies, and each branch drives its two copies'
# pins over equal lengths of wire.
set tree_cells {}
foreach {clock trunk_x} $clock_trunk_x {
  set pins [lmap inst $copy_insts {pin_y $inst $clock}]
  set middle [expr {([lindex $pins 0] + [lindex $pins end]) / 2}]
  set south [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
  set north [expr {([lindex $pins 2] + [lindex $pins 3]) / 2}]

  set root [insert_buffer -buffer_cell $clock_root_buffer -net $clock -buffer_name ${clock}_root -net_name ${clock}_trunk]
  lappend tree_cells [place_fixed [get_property $root name] $trunk_x $middle]

  foreach side {south north} y [list $south $north] copies [list [lrange $copy_insts 0 1] [lrange $copy_insts 2 3]] {
    set loads [lmap inst $copies {format "%s/%s" [$inst getName] $clock}]
    set branch [insert_buffer -buffer_cell $clock_branch_buffer -load_pins $loads \
      -buffer_name ${clock}_${side} -net_name ${clock}_${side}]
    lappend tree_cells [place_fixed [get_property $branch name] $trunk_x $y]
  }
}

detailed_placement
check_placement -verbose
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# CLOCKS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# INSERTION AND SKEW
# Both count at the copies' clock pins at the slow corner, from placement
# estimates here and from extraction in the final stage.
foreach clock {clk pclk} {
  set arrivals {}
  foreach inst $copy_insts {
    set pin [get_pins [format "%s/%s" [$inst getName] $clock]]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "estimated %s_insertion_ps %.1f" $clock [lindex $arrivals end]]
  puts [format "estimated %s_skew_ps %.1f" $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# PORT PATHS
# Hold is not repaired here. The port clocks carry one latency for both
# corners in this session, so hold at the fast corner is judged by sign-off
# and the flat timing run, each with that corner's own latency.
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $build_dir/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $build_dir/cts_timing.rpt
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

source flow/column_settings.tcl
source flow/column_libraries.tcl
set_thread_count $threads
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# PORT BUFFERS
# Scan enable is held by case analysis in both modes, which buffer_ports
# skips, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_enable [[$block findBTerm s_scan_en] getNet]
if {[llength [$scan_enable getITerms]] == 1} {
  insert_buffer -buffer_cell $port_buffer -net [$scan_enable getName] -buffer_name s_scan_en_buffer -net_name s_scan_en_buffered
}

# FRAME CELLS BY LOCATION
# Each port buffer goes halfway between its port and the copy pin that it
# serves, and each tie next to the pins that it holds. The legalizer then
# packs them into the frame rows.
proc pin_centre {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc copy_pins_of {net} {
  global copy_master
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $copy_master} {
      lappend pins $iterm
    }
  }
  return $pins
}

set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      lappend ends [pin_centre $bterm]
    }
    foreach pin [copy_pins_of $net] {
      lappend ends [pin_centre $pin]
    }
  }
  if {[llength $ends] == 0} {
    error "frame cell [$inst getName] reaches no port and no copy pin"
  }
  set x 0.0
  set y 0.0
  foreach end $ends {
    set x [expr {$x + [lindex $end 0] / [llength $ends]}]
    set y [expr {$y + [lindex $end 1] / [llength $ends]}]
  }
  # Ties and buffers keep to the frame strip beside the edge that they serve.
  set x [expr {min(max($x, 1.0), $width - 1.5)}]
  set y [expr {min(max($y, 0.5), $height - 0.8)}]
  if {$x > $frame_west && $x < $width - $frame_east} {
    set y [expr {$y < $height / 2 ? min($y, $frame_south - 1.0) : max($y, $height - $frame_north + 0.6)}]
  }
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
  incr placed
}
puts "frame cells placed: $placed"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $build_dir/place.odb
write_def $build_dir/place.def

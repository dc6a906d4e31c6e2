source flow/column_settings.tcl
source flow/column_libraries.tcl
set_thread_count $threads

read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

# OUTLINE
# The copies stack with no gap, and the frame adds a thin strip on every side.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set copy_lib_master [[ord::get_db] findMaster $copy_master]
set copy_width [expr {double([$copy_lib_master getWidth]) / $dbu}]
set copy_height [expr {double([$copy_lib_master getHeight]) / $dbu}]
set width [expr {$frame_west + $copy_width + $frame_east}]
set height [expr {$frame_south + $copies * $copy_height + $frame_north}]
puts [format "outline %.3f x %.3f um, copy %.3f x %.3f um" $width $height $copy_width $copy_height]
initialize_floorplan -site $site -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform_dir/openRoad/make_tracks.tcl

# M4 TRACKS BY COPY
# The copy height (99.9 um) is no multiple of the M4 pitch, so one pattern
# would miss the west and east pins of copies 1 to 3. M4 gets one pattern a
# copy instead, each starting from its copy's origin, and one for each frame.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m4 [[ord::get_db_tech] findLayer $we_pin_layer]
set old_grid [$block findTrackGrid $m4]
set x_pattern [$old_grid getGridPatternX 0]
lassign [$old_grid getGridPatternY 0] y_offset y_count y_step
odb::dbTrackGrid_destroy $old_grid
set m4_grid [odb::dbTrackGrid_create $block $m4]
$m4_grid addGridPatternX {*}$x_pattern
set band_starts [list 0]
for {set k 0} {$k <= $copies} {incr k} {
  lappend band_starts [expr {int(round(($frame_south + $k * $copy_height) * $dbu))}]
}
lappend band_starts [expr {int(round($height * $dbu))}]
foreach start [lrange $band_starts 0 end-1] end [lrange $band_starts 1 end] {
  set count [expr {($end - $start - $y_offset - 1) / $y_step + 1}]
  $m4_grid addGridPatternY [expr {$start + $y_offset}] $count $y_step
}

# COPIES
# Copy k is the k-th from the south, found by the chain net on its south
# scan enable pin, which comes from the port only for copy 0.
set copy_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $copy_master} {
    lappend copy_insts $inst
  }
}
if {[llength $copy_insts] != $copies} {
  error "expected $copies copies of $copy_master, found [llength $copy_insts]"
}
set order {}
set net [[$block findBTerm s_scan_en] getNet]
for {set k 0} {$k < $copies} {incr k} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "s_scan_en" && [[$iterm getInst] getMaster] eq $copy_lib_master} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "no copy found at position $k of the scan enable chain"
  }
  lappend order $next
  set net [[$next findITerm n_scan_en] getNet]
}
set index 0
foreach inst $order {
  set y [expr {$frame_south + $index * $copy_height}]
  $inst setOrient R0
  $inst setLocation [expr {int(round($frame_west * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
  puts [format "copy %d %s at %.3f %.3f" $index [$inst getName] $frame_west $y]
  incr index
}

# ROWS AND TAPS
# Rows stay only in the frame, and every row piece gets a tap at both ends.
# Rows keep two sites clear of the copies' sides and leave out the row next
# to their south and north edges, so that no frame rail touches a copy's
# obstruction. Two sites also keep the wells apart by their spacing rule.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# PINS
# Each port sits straight across the frame from the copy pin that it serves,
# on the nearest track, so that its buffer lines up with both.
proc copy_pin_box {inst pin_name} {
  global dbu
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc snap_to_track {value layer_name direction} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set patterns [expr {$direction eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set index 0} {$index < $patterns} {incr index} {
    set pattern [expr {$direction eq "x" ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}]
    lassign $pattern origin count step
    set origin [expr {double($origin) / $dbu}]
    set step [expr {double($step) / $dbu}]
    if {$value >= $origin - $step / 2 && $value <= $origin + ($count - 0.5) * $step} {
      return [expr {$origin + round(($value - $origin) / $step) * $step}]
    }
  }
  error "no $layer_name track near $value"
}

# place_pin snaps to the first track pattern alone, so the west and east pins
# are drawn here on the M4 track of their own copy.
proc draw_pin {name layer_name x1 y1 x2 y2} {
  global block dbu
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
    [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}] \
    [expr {int(round($x2 * $dbu))}] [expr {int(round($y2 * $dbu))}]
  $bpin setPlacementStatus PLACED
}

set tech [ord::get_db_tech]
set we_width [expr {double([[$tech findLayer $we_pin_layer] getWidth]) / $dbu}]
set ns_width [expr {double([[$tech findLayer $ns_pin_layer] getWidth]) / $dbu}]
set we_size [list [expr {4 * $we_width}] $we_width]
set ns_size [list $ns_width [expr {4 * $ns_width}]]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^(in|out)([0-9])_(.*)$} $name -> side index rest]} {
    set box [copy_pin_box [lindex $order $index] "${side}_$rest"]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set x [expr {$side eq "in" ? 0 : $width - [lindex $we_size 0]}]
    draw_pin $name $we_pin_layer $x [expr {$y - $we_width / 2}] [expr {$x + [lindex $we_size 0]}] [expr {$y + $we_width / 2}]
  } elseif {[string match s_* $name]} {
    set box [copy_pin_box [lindex $order 0] $name]
    set x [snap_to_track [expr {([lindex $box 0] + [lindex $box 2]) / 2}] $ns_pin_layer x]
    place_pin -pin_name $name -layer $ns_pin_layer -location [list $x 0] -pin_size $ns_size -force_to_die_boundary
  } elseif {[string match n_* $name]} {
    set box [copy_pin_box [lindex $order end] $name]
    set x [snap_to_track [expr {([lindex $box 0] + [lindex $box 2]) / 2}] $ns_pin_layer x]
    place_pin -pin_name $name -layer $ns_pin_layer -location [list $x $height] -pin_size $ns_size -force_to_die_boundary
  }
}

# The clocks enter the west frame at mid-height, one track pair apart.
foreach name {clk pclk} offset {-0.24 0.24} {
  set y [snap_to_track [expr {$height / 2 + $offset}] $we_pin_layer y]
  draw_pin $name $we_pin_layer 0 [expr {$y - $we_width / 2}] [lindex $we_size 0] [expr {$y + $we_width / 2}]
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

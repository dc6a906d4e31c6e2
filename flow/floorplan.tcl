source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

# REVISION TIES
# Each REVISION bit keeps its own tie cell and net from here on. Placement
# repair would otherwise give a second load of a tie net a tie of its own,
# which a metal-only change of the revision would not move.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $revision_tie_pattern [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  incr revision_ties
}
if {$revision_ties != $revision_tie_count} {
  error "found $revision_ties REVISION tie cells, expected $revision_tie_count"
}

# OUTLINE FROM THE NETLIST
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Rows come in pairs so that a copy abutted on top starts on the same rail.
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set rows [expr {2 * int(ceil(sqrt($core_area * $aspect_ratio) / $row_height / 2))}]
if {[info exists frozen_rows]} {
  set rows $frozen_rows
}
set height [expr {$rows * $row_height}]
set width [expr {int(ceil($height / $aspect_ratio / $site_width)) * $site_width}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, %d rows" \
  $width $height $cell_area $macro_area $rows]
initialize_floorplan -site $site -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform_dir/openRoad/make_tracks.tcl

# MACROS BY QUERY
set banks {}
set stores {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram7_128x64 { lappend stores $inst }
  }
}
if {[llength $banks] != 5 || [llength $stores] != 1} {
  error "expected five fakeram_256x64 and one fakeram7_128x64, found [llength $banks] and [llength $stores]"
}

# The skid bank is the 256x64 nearest to out_data, walking back from the port.
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match out_data* [$bterm getName]]} {
    lappend frontier [$bterm getNet]
  }
}
set visited [dict create]
set skid {}
for {set level 0} {$level < 64 && $skid eq "" && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      if {[lsearch -exact $banks $inst] >= 0} {
        set skid $inst
        break
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    if {$skid ne ""} break
  }
  set frontier $next
}
if {$skid eq ""} {
  error "no fakeram_256x64 found behind out_data"
}
set input_banks [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
  [lsearch -all -inline -not -exact $banks $skid]]
set store [lindex $stores 0]
puts "skid [$skid getName], store [$store getName]"

# Macros land on the site and row grid, so that cut rows stay whole.
proc place_macro_at {inst x y} {
  global dbu site_width row_height
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {round($y / $::macro_y_grid) * $::macro_y_grid}]
  $inst setOrient R0
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
}

# Input banks in a row on the south edge, each with a channel on its pin side.
set bank_width [expr {double([[[lindex $input_banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $input_banks 0] getMaster] getHeight]) / $dbu}]
set x [expr {round($macro_row_start * $width / $site_width) * $site_width}]
foreach bank $input_banks {
  set x [expr {$x + $bank_channel}]
  place_macro_at $bank $x 0.0
  set x [expr {double([[$bank getBBox] xMin]) / $dbu}]
  puts [format "bank %s at %.3f 0" [$bank getName] $x]
  set bank_east [expr {$x + $bank_width}]
  set x $bank_east
}

# The store sits above the last bank, among the evaluators.
set store_x [expr {$bank_east - $bank_width}]
set store_y [expr {ceil(($bank_height + $store_gap) / $macro_y_grid) * $macro_y_grid}]
place_macro_at $store $store_x $store_y

# The skid bank stands on the east edge, centred, pins facing west.
set skid_width [expr {double([[$skid getMaster] getWidth]) / $dbu}]
set skid_height [expr {double([[$skid getMaster] getHeight]) / $dbu}]
set skid_x [expr {floor(($width - $skid_width) / $site_width) * $site_width}]
set skid_y [expr {round(($height - $skid_height) / 2 / $row_height) * $row_height}]
place_macro_at $skid $skid_x $skid_y

# ROWS AND TAPS
# The rows on the north and south edges stay empty. Their cells and rails
# would reach up to 22 nm past the outline, and the vias from a rail there up
# to the grid cannot be placed inside it. The outer rails then lie one row
# inside the edge.
set edge_top [expr {int(round($height * $dbu))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $edge_top} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# NORTH AND SOUTH PINS
# Each s_ pin and its n_ twin share one x, in the interface order, in the band
# between the bank row and the skid bank.
set ns_pairs {}
foreach name $ns_pin_order {
  set north [string map {scan_in scan_out} $name]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^s_${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? -1 : $index}] [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no port s_$name"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lassign $bit index south_pin
    set north_pin [expr {$index < 0 ? "n_$north" : "n_$north\[$index\]"}]
    lappend ns_pairs [list $south_pin $north_pin]
  }
}
set layer [[ord::get_db_tech] findLayer $ns_pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_pitch [expr {double([lindex [$track_grid getGridPatternX 0] 2]) / $dbu}]
set track_offset [expr {double([lindex [$track_grid getGridPatternX 0] 0]) / $dbu}]
set band_west [expr {$bank_east + $ns_pin_margin}]
set band_east [expr {$skid_x - $ns_pin_margin}]
set tracks_per_pin [expr {int(floor(($band_east - $band_west) / [llength $ns_pairs] / $track_pitch))}]
if {$tracks_per_pin < 2} {
  error [format "pin band %.1f to %.1f um is too narrow for %d pin pairs" $band_west $band_east [llength $ns_pairs]]
}
set tracks_per_pin [expr {min($tracks_per_pin, 6)}]
set pin_pitch [expr {$tracks_per_pin * $track_pitch}]
set band_start [expr {($band_west + $band_east - $pin_pitch * ([llength $ns_pairs] - 1)) / 2}]
set band_start [expr {$track_offset + ceil(($band_start - $track_offset) / $track_pitch) * $track_pitch}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set ns_size [list $pin_width [expr {4 * $pin_width}]]
set index 0
foreach pair $ns_pairs {
  lassign $pair south_pin north_pin
  set x [expr {$band_start + $index * $pin_pitch}]
  place_pin -pin_name $south_pin -layer $ns_pin_layer -location [list $x 0] -pin_size $ns_size -force_to_die_boundary
  place_pin -pin_name $north_pin -layer $ns_pin_layer -location [list $x $height] -pin_size $ns_size -force_to_die_boundary
  incr index
}
puts [format "north and south pins: %d pairs from x %.3f at %.3f um" [llength $ns_pairs] $band_start $pin_pitch]

# WEST AND EAST PINS
# East pins sit below the skid bank, whose obstruction covers M4.
set layer [[ord::get_db_tech] findLayer $we_pin_layer]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set we_size [list [expr {4 * $pin_width}] $pin_width]
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(in_|clk$|pclk$)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^out_} $name]} {
    lappend east_pins $name
  }
}
set west_pins [lsort -dictionary $west_pins]
set clocks [lsearch -all -inline -regexp $west_pins {^p?clk$}]
set west_data [lsearch -all -inline -regexp -not $west_pins {^p?clk$}]
set half [expr {[llength $west_data] / 2}]
set west_pins [concat [lrange $west_data 0 [expr {$half - 1}]] $clocks [lrange $west_data $half end]]
set track_grid [$block findTrackGrid $layer]
set track_pitch [expr {double([lindex [$track_grid getGridPatternY 0] 2]) / $dbu}]
set track_offset [expr {double([lindex [$track_grid getGridPatternY 0] 0]) / $dbu}]
foreach {side pins centre x} [list west $west_pins [expr {$height / 2}] 0 \
                                   east [lsort -dictionary $east_pins] [expr {$skid_y / 2}] $width] {
  set y [expr {$centre - $we_pin_pitch * ([llength $pins] - 1) / 2}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $pins {
    place_pin -pin_name $name -layer $we_pin_layer -location [list $x $y] -pin_size $we_size -force_to_die_boundary
    set y [expr {$y + $we_pin_pitch}]
  }
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

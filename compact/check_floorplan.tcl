source flow/settings.tcl
source compact/floorplan_rules.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/placed.def
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
puts "outline $width x $height um"
if {$width != [format %.3f $outline_width] || $height != [format %.3f $outline_height]} {
  fail "outline $width x $height um is not $outline_width x $outline_height um"
}

# STORE ON THE NORTH EDGE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set top [[$inst getBBox] yMax]
    puts "store [$inst getName] top at [um $top] um"
    if {$top != [$die yMax]} {
      fail "store [$inst getName] ends at [um $top] um, not on the north edge at $height um"
    }
  }
}

# CELLS OVER FREE ROWS
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set fixed_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set share [expr {$cell_area / ($row_area - $fixed_area)}]
puts [format "placed cells %.1f%% of the free rows, window %.0f to %.0f%%" \
  [expr {100 * $share}] [expr {100 * $placed_window_low}] [expr {100 * $placed_window_high}]]
if {$share < $placed_window_low || $share > $placed_window_high} {
  fail [format "placed cells fill %.1f%% of the free rows, outside %.0f to %.0f%%" \
    [expr {100 * $share}] [expr {100 * $placed_window_low}] [expr {100 * $placed_window_high}]]
}

if {$failures > 0} {
  exit 1
}
puts "floorplan rules of the derivative passed"

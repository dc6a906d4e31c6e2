source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/scan_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# ROWS AND FIXED CELLS
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# FOOTPRINT SEARCH
# A footprint is a list of rows of masters, south to north, centred on a
# point. It fits where every row lies on one row piece on the site grid and
# clear of taps and of spares placed before it.
proc fit {footprint centre_x centre_y} {
  global rows_at taken_at row_height site_width
  set count [llength $footprint]
  set base [expr {(int(floor(double($centre_y) / $row_height)) - $count / 2) * $row_height}]
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$base + $index * $row_height}]
    if {![dict exists $rows_at $y]} {
      return ""
    }
    set width 0
    foreach master [lindex $footprint $index] {
      incr width [$master getWidth]
    }
    set found 0
    foreach piece [dict get $rows_at $y] {
      lassign $piece row_left row_right orient
      set left [expr {$row_left + round(double($centre_x - $width / 2 - $row_left) / $site_width) * $site_width}]
      if {$left >= $row_left && $left + $width <= $row_right} {
        set found 1
        break
      }
    }
    if {!$found} {
      return ""
    }
    if {[dict exists $taken_at $y]} {
      foreach span [dict get $taken_at $y] {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          return ""
        }
      }
    }
    foreach master [lindex $footprint $index] {
      lappend cells [list $master $left $y $orient $index]
      incr left [$master getWidth]
    }
  }
  return $cells
}

# Offsets are tried nearest first, on a lattice of four sites by one row.
set search [expr {int($spare_search * $dbu)}]
set step_x [expr {4 * $site_width}]
set offsets {}
for {set dx [expr {-$search / $step_x * $step_x}]} {$dx <= $search} {incr dx $step_x} {
  for {set dy [expr {-$search / $row_height * $row_height}]} {$dy <= $search} {incr dy $row_height} {
    lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

proc place_footprint {footprint x y} {
  global offsets taken_at
  foreach offset $offsets {
    lassign $offset distance dx dy
    set cells [fit $footprint [expr {$x + $dx}] [expr {$y + $dy}]]
    if {$cells ne ""} {
      foreach cell $cells {
        lassign $cell master left bottom
        dict lappend taken_at $bottom [list $left [expr {$left + [$master getWidth]}]]
      }
      return $cells
    }
  }
  return ""
}

proc make_cell {name cell} {
  global block
  lassign $cell master left bottom orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus LOCKED
  return $inst
}

# REVISION TIE PARTNERS
# Every revision bit has a tie of the other polarity beside it, so that a new
# value only moves metal. The pair is fixed next to the tie's global place.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]] && [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    lappend revision_ties $inst
  }
}
set found [llength $revision_ties]
if {$found != $revision_tie_count} {
  error "$found revision ties match '$revision_tie_pattern', $revision_tie_count expected"
}

set listed {}
foreach tie $revision_ties {
  set master_name [[$tie getMaster] getName]
  regexp {^TIE(HI|LO)(x[0-9]+_.*)$} $master_name -> level rest
  set partner_master [$db findMaster "TIE[expr {$level eq "HI" ? "LO" : "HI"}]$rest"]
  set bit [expr {[regexp {\[([0-9]+)\\?\]} [$tie getName] -> number] ? $number : [llength $listed]}]
  set box [$tie getBBox]
  set cells [place_footprint [list [list [$tie getMaster] $partner_master]] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$cells eq ""} {
    error "no room for the partner of [$tie getName]"
  }
  lassign [lindex $cells 0] - left bottom orient
  $tie setOrient $orient
  $tie setLocation $left $bottom
  $tie setPlacementStatus LOCKED
  $tie setDoNotTouch 1
  set partner [make_cell "revision_tie_partner_$bit" [lindex $cells 1]]
  $partner setDoNotTouch 1
  lappend listed [list $partner revision_tie revision]
}
puts "revision ties $found, partners [llength $listed]"

# SPARE GROUPS
# Gates and ties are kept from every optimization. Registers stay free for
# the tree builder, which stops on a dont_touch register (ODB-0370), and their
# clock joins the core clock at the port, ahead of the root gates.
set footprint [lmap row $spare_group {lmap name $row {$db findMaster $name$spare_suffix}}]
set clock_net [[$block findBTerm $spare_clock_net] getNet]
set grid_columns [expr {int(ceil(double([$die dx]) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil(double([$die dy]) / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double([$die dx]) / $grid_columns}]
set pitch_y [expr {double([$die dy]) / $grid_rows}]

# The groups nearest the APB side clock their second register by pclk, so
# that a metal-only change there finds a register on its own clock tree.
set apb_x 0.0
set apb_y 0.0
set apb_count 0
foreach inst [$block getInsts] {
  if {[string match $spare_pclk_near [$inst getName]]} {
    set box [$inst getBBox]
    set apb_x [expr {$apb_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set apb_y [expr {$apb_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr apb_count
  }
}
if {$apb_count == 0} {
  error "no instance matches '$spare_pclk_near'"
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
set by_distance {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$die xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$die yMin] + ($grid_row + 0.5) * $pitch_y}]
    lappend by_distance [list [expr {hypot($x - $apb_x, $y - $apb_y)}] [expr {$grid_row * $grid_columns + $column}]]
  }
}
set pclk_groups [lmap item [lrange [lsort -real -index 0 $by_distance] 0 [expr {$spare_pclk_groups - 1}]] {lindex $item 1}]
set pclk_net [[$block findBTerm $spare_pclk_net] getNet]
puts [format "APB side centred at (%.1f, %.1f) um; pclk spare registers in groups %s" \
  [expr {$apb_x / $dbu}] [expr {$apb_y / $dbu}] [lsort -integer $pclk_groups]]

set group 0
set worst_offset 0.0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {int([$die xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$die yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set cells [place_footprint $footprint $x $y]
    if {$cells eq ""} {
      error [format "no room for a spare group within %.1f um of (%.1f, %.1f)" $spare_search \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set prefix [format "spare_%02d" $group]
    set count [dict create]
    set insts {}
    foreach cell $cells {
      set base [regsub {_ASAP7.*$} [[lindex $cell 0] getName] {}]
      dict incr count $base
      set suffix [dict get $count $base]
      if {[string match DFF* $base] && $suffix == 2 && [lsearch -exact $pclk_groups $group] >= 0} {
        set suffix pclk
      }
      set inst [make_cell "${prefix}_${base}_$suffix" $cell]
      lappend insts [list $inst [lindex $cell 4]]
      lappend listed [list $inst [[lindex $cell 0] getName] $group]
    }

    # Tie nets: the high tie holds the register set and reset, and each low
    # tie the other inputs of its row, or of the row above where it has none.
    set high ""
    set low_by_row [dict create]
    foreach item $insts {
      lassign $item inst row
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        set net [odb::dbNet_create $block "[$inst getName]_out"]
        [$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
        $inst setDoNotTouch 1
        if {[string match TIEHI* $master]} {
          set high $net
        } else {
          dict set low_by_row $row $net
        }
      }
    }
    foreach item $insts {
      lassign $item inst row
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} continue
      set low [expr {[dict exists $low_by_row $row] ? [dict get $low_by_row $row] :
        [dict get $low_by_row [lindex [lsort -integer [dict keys $low_by_row]] 0]]}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch -- [[$iterm getMTerm] getName] {
          CLK { $iterm connect [expr {[string match *_pclk [$inst getName]] ? $pclk_net : $clock_net}] }
          SETN - RESETN { $iterm connect $high }
          default { $iterm connect $low }
        }
      }
      if {![string match DFF* $master]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [concat [list $high] [dict values $low_by_row]] {
      $net setDoNotTouch 1
    }

    set boxes [lmap item $insts {[lindex $item 0] getBBox}]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set offset [expr {hypot(($left + $right) / 2.0 - $x, ($bottom + $top) / 2.0 - $y) / $dbu}]
    set worst_offset [expr {max($worst_offset, $offset)}]
    incr group
  }
}

# SPARE LIST
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr placed
  }
}
set spares [expr {[llength $listed] - [llength $revision_ties]}]
set handle [open $build_dir/spares.csv w]
puts $handle "# Generated by flow/spares.tcl from the placed database, do not edit."
puts $handle "instance,kind,master,x_um,y_um,group"
foreach item $listed {
  lassign $item inst kind group_name
  set box [$inst getBBox]
  puts $handle [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] $kind [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $group_name]
}
close $handle
puts [format "spare groups %d on a %d by %d grid, %d spare cells, %d placed cells with spares, %d without (%.2f%%)" \
  $group $grid_columns $grid_rows $spares $placed [expr {$placed - $spares - [llength $revision_ties]}] \
  [expr {100.0 * $spares / ($placed - $spares - [llength $revision_ties])}]]
puts [format "largest group offset from its grid point %.2f um" $worst_offset]

global_connect
write_db $build_dir/spares.odb
write_def $build_dir/spares.def

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# TIMING AT SS
set report $build_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
set summary [open $report a]
puts $summary [format "WNS %.1f ps" [worst_slack -max]]
puts $summary [format "TNS %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps" [worst_slack -min]]
close $summary

check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $build_dir/check_setup.rpt
set handle [open $build_dir/check_setup.rpt]
set setup_text [read $handle]
close $handle
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_text -> - count]} {
  lappend failures "$count unconstrained endpoints"
}
if {[regexp {no clock} $setup_text]} {
  lappend failures "registers without a clock"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins without a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# THRESHOLD MIX
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "placed design checks passed"

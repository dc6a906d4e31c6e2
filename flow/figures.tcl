# Each stage leaves its key figures in STAGE.figures in the build folder.
proc write_figures {stage {extra {}}} {
  global build_dir
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set lines [list \
    [format "wns_ps %.1f" [worst_slack -max -corner slow]] \
    [format "tns_ps %.1f" [total_negative_slack -max -corner slow]] \
    [format "hold_wns_slow_ps %.1f" [worst_slack -min -corner slow]] \
    [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]] \
    "cells $cells" \
    [format "cell_area_um2 %.1f" $area] \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]]
  foreach clock {clk pclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    lappend lines [format "${clock}_insertion_ps %.1f" [lindex $arrivals end]] \
      [format "${clock}_skew_ps %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  set handle [open $build_dir/$stage.figures w]
  puts $handle [join [concat $lines $extra] \n]
  close $handle
  puts [join [concat $lines $extra] \n]
  return [expr {double($slvt) / $cells}]
}

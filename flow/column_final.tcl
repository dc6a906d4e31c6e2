source flow/column_settings.tcl
source flow/column_libraries.tcl
set_thread_count $threads
read_db $build_dir/fill.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# DATABASE AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ROUTED TIMING
set block [ord::get_db_block]
set copy_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $copy_master} {
    lappend copy_pins [$inst getName]
  }
}
set figures {}
foreach clock {clk pclk} {
  set arrivals [lsort -real [lmap name $copy_pins {get_property [get_pins $name/$clock] arrival_max_rise}]]
  lappend figures [format "%s_insertion_ps %.1f" $clock [lindex $arrivals end]] \
    [format "%s_skew_ps %.1f" $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
lappend figures [format "wns_ps %.1f" [worst_slack -max -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt

# The port clocks take their latency from the corner role, so hold at the
# fast corner is read again with the fast figures.
set ::env(SIGNOFF_ROLE) fast
read_sdc $sdc_file
set_propagated_clock [all_clocks]
lappend figures [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $build_dir/final_timing.rpt
unset ::env(SIGNOFF_ROLE)

drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
lappend figures "drc [regexp -all -line {^\s*violation type} [read $report]]"
close $report

set handle [open $build_dir/final.figures w]
puts $handle [join $figures \n]
close $handle
puts [join $figures \n]

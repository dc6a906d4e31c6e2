source flow/settings.tcl
source flow/corners.tcl
source flow/figures.tcl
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
write_sdc $build_dir/final.sdc

# EXTRACTION
# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ROUTED TIMING
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/final_timing.rpt
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 >> $build_dir/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $build_dir/final_timing.rpt
report_clock_skew -corner slow >> $build_dir/final_timing.rpt
report_clock_latency -corner slow >> $build_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/final_timing.rpt

drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set slvt_share [write_figures final [list "drc $violations"]]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

source flow/column_settings.tcl
source flow/column_libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# OUT_K_READY INTO EACH COPY
set ports {out0_ready out1_ready out2_ready out3_ready}
set setup {}
foreach port $ports {
  set path [find_timing_paths -path_delay max -from [get_ports $port] -corner slow]
  dict set setup $port [get_property $path slack]
}

# The port clocks take their latency from the corner role.
set ::env(SIGNOFF_ROLE) fast
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set handle [open $::env(READY_OUT) w]
puts $handle "port setup_ss_ps hold_ff_ps"
foreach port $ports {
  set path [find_timing_paths -path_delay min -from [get_ports $port] -corner fast]
  puts $handle [format "%s %.1f %.1f" $port [dict get $setup $port] [get_property $path slack]]
}
close $handle

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/spares.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use $placement_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR AND LEGALIZE
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs
# Later repairs may not take a port buffer away again (the reset
# feedthrough lost its input buffer to setup repair), so the net between
# each signal port and its buffer is held. The clock nets stay free for the
# tree builder.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact {clk pclk} [$bterm getName]] < 0} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def

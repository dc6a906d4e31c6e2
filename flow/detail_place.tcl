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
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def

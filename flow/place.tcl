source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/scan_swap.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use $placement_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Placement repair would buffer the scan enable by itself. It is held here
# and gets its tree by location once the chains are stitched.
set scan_enable [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
$scan_enable setDoNotTouch 1
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_wns
report_tns

write_db $build_dir/place.odb
write_def $build_dir/place.def

source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/detail_place.odb

# Tap cells have no Liberty view, so they are left out of the netlist.
write_verilog -remove_cells [list $tap_cell] $build_dir/detail_place.v

source flow/settings.tcl
set_thread_count $threads

# ONE CORNER A SESSION
# With several corners loaded, every view would take the slow clock-to-output.
set process $::env(VIEW_CORNER)
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${process}_] $lib]
}
read_db $build_dir/final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS AND DERATES
# The timing model would count the clock driver's delay into every arc, so
# the views are written from a copy of the SDC without set_driving_cell.
# The derates are left out too, because they would land whole in the setup
# and hold arcs of the inputs, and the top applies its own.
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set view_sdc $build_dir/views/txpc_views.sdc
file mkdir [file dirname $view_sdc]
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] \n]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# VIEWS
write_timing_model -library_name ${design}_${process} -cell_name $design $build_dir/views/${design}_${process}.lib
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}

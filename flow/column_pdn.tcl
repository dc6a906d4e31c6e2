source flow/column_settings.tcl
source flow/column_libraries.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# COLUMN GRID
# M8 and M9 cover the whole column and are its supply pins. The frame rails
# reach M8 through the M7 straps at the west and east edges.
define_pdn_grid -name column -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid column -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid column -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M7 $frame_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid column -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid column -layers {M1 M2}
add_pdn_connect -grid column -layers {M2 M7} -cut_pitch $frame_rail_cut_pitch
add_pdn_connect -grid column -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid column -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# COPY GRID
# Each copy's M7 straps are its supply pins, and every M8 strap crosses them.
define_pdn_grid -name copy -voltage_domains CORE -macro -cells $copy_master
add_pdn_connect -grid copy -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def

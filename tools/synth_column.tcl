set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
# The copies are hardened apart, so txpc is read for its ports alone.
read_rtl -top $::env(SYNTH_TOP) -blackbox $::env(SYNTH_BLACKBOX) {*}$::env(SYNTH_SOURCES)
link_design
read_sdc $::env(SYNTH_SDC)

# BUILD
synthesize -effort low

# OUTPUTS
write_netlist -flat $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt

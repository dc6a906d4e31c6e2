set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells at SS in RVT and LVT, macros last. SLVT is kept for the
# clock tree and timing repair.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers are kept by name so that the RTL check and the scan swap see the
# source's flops, and none may hold its complement. Unlike release 1.4's
# script, registers that can load only a constant go: each one cost a clock
# pin that toggles on every cycle of the workload.
set_design_rules -same_polarity
set_register_policy keep
# Port registers and the APB side stay ungated, as the specification's
# clock-gating section asks: their enables keep their multiplexers.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) \
  -except {u_input_port.* u_output_buffer.out_data* u_apb_regs.* u_apb_bridge.*}

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
link_design
# The port budgets use the sign-off helper for the mean clock arrival.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Root clock gates are instantiated and may be held open, so keep them whole.
set root_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $root_gates] > 0} {
  set_dont_touch $root_gates
}

# The REVISION bits come from instantiated tie cells, so that a new value is
# a metal-only change. Their cells and nets are kept, so that no other pin
# shares one of these ties and the nets keep their names
# (u_apb_regs.revision[*]) for the layout.
set revision_ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if {[llength $revision_ties] == 0} {
  error "no instantiated tie cells found for REVISION"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]

# BUILD
synthesize -effort medium -stages $out_dir/synth_stages

# OUTPUTS
write_netlist -flat $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area >> $out_dir/synth_cells.rpt
report_wns > $out_dir/synth_timing.rpt
report_tns >> $out_dir/synth_timing.rpt
report_checks -path_count 5 >> $out_dir/synth_timing.rpt

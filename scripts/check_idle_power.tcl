set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_verilog $::env(CHECK_NETLIST)
link_design txpc
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# POWER OF EACH WINDOW AT TT
# Standard-cell power is the total less the macros and pads.
proc cell_power {saif report} {
  read_saif -scope $::env(CHECK_SCOPE) $saif
  report_power -digits 6 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
      puts "FAIL no $group row in $report"
      exit 1
    }
  }
  return [expr {($watts(Total) - $watts(Macro) - $watts(Pad)) * 1000.0}]
}

set report_dir [file dirname $::env(CHECK_LOAD_SAIF)]
set load_mw [cell_power $::env(CHECK_LOAD_SAIF) $report_dir/load_power.rpt]
set idle_mw [cell_power $::env(CHECK_IDLE_SAIF) $report_dir/idle_power.rpt]
if {$load_mw <= 0.0} {
  puts "FAIL no full-load power"
  exit 1
}
set ratio_pct [expr {100.0 * $idle_mw / $load_mw}]
set limit_pct 15.0

puts [format "FIGURE load_cell_power_mw %.3f" $load_mw]
puts [format "FIGURE idle_cell_power_mw %.3f" $idle_mw]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio_pct]
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
  puts "ESTIMATE no parasitics: wire loads are left out"
}
if {$ratio_pct <= $limit_pct} {
  puts [format "PASS idle power is %.2f%% of full load, within %.0f%%" $ratio_pct $limit_pct]
} else {
  puts [format "FAIL idle power is %.2f%% of full load, above %.0f%%" $ratio_pct $limit_pct]
  exit 1
}

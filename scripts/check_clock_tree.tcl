# DESIGN
# A column is linked flat from both levels' final netlists, so that its
# figures count the copies' registers behind the column's trunk.
set column_dir [expr {[info exists ::env(CHECK_COLUMN_DIR)] ? $::env(CHECK_COLUMN_DIR) : ""}]
if {$column_dir eq ""} {
  source flow/settings.tcl
  source flow/libraries.tcl
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  set block_dir $::env(CHECK_BLOCK_DIR)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                        SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
  read_verilog $block_dir/final.v
  read_verilog $column_dir/final.v
  link_design txpc_column
  set source $column_dir/final.v
}
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

# CONSTRAINTS
if {$column_dir eq ""} {
  read_sdc $sdc_file
} else {
  set ::env(SIGNOFF_ROLE) slow
  read_sdc [expr {[info exists ::env(CHECK_COLUMN_SDC)] ? $::env(CHECK_COLUMN_SDC) : "constraints/txpc_column_func.sdc"}]
}
set_propagated_clock [all_clocks]

# PARASITICS
# Without a SPEF the wires are estimated from placement, with clock wires
# priced on M5 as the tree builder prices them, so the figures are estimates.
if {$column_dir ne ""} {
  for {set k 0} {$k < 4} {incr k} {
    read_spef -path "g_copy\[$k\].u_txpc" $block_dir/final.spef
  }
  read_spef $column_dir/final.spef
  set basis "extracted parasitics of both levels"
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set basis "extracted parasitics"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set basis "placement estimate"
}

# ARRIVALS AT SS
# Arrivals of the rising edge at every edge-triggered register on clk,
# with the constraints' 5% derate. Insertion is the late arrival, and skew
# is the latest late arrival less the earliest early one, so that it holds
# the derates' spread as well. Clock gates and SRAMs are not registers.
set insertion_limit $::env(CHECK_INSERTION_PS)
set skew_limit $::env(CHECK_SKEW_PS)
set late {}
set early {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
if {[llength $late] == 0} {
  puts "FAIL no register on clk in $source"
  exit 1
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
set total 0.0
foreach item $late {
  set total [expr {$total + [lindex $item 0]}]
}
lassign [lindex $early 0] earliest earliest_pin
lassign [lindex $late end] latest latest_pin
set mean [expr {$total / [llength $late]}]
set skew [expr {$latest - $earliest}]

puts "[llength $late] registers on clk, $basis"
puts [format "earliest %.1f ps (early) at %s" $earliest $earliest_pin]
puts [format "latest %.1f ps (late) at %s" $latest $latest_pin]
puts [format "spread of late arrivals %.1f ps" [expr {$latest - [lindex $late 0 0]}]]
puts [format "FIGURE clock_insertion_mean_ps %.1f" $mean]
puts [format "FIGURE clock_insertion_max_ps %.1f" $latest]
puts [format "FIGURE clock_skew_ps %.1f" $skew]
set failed 0
if {$latest > $insertion_limit} {
  puts [format "FAIL insertion %.1f ps exceeds %s ps" $latest $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps exceeds %s ps" $skew $skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS insertion %.1f ps within %s ps, skew %.1f ps within %s ps" $latest $insertion_limit $skew $skew_limit]

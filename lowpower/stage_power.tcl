source flow/settings.tcl
set stage $::env(STAGE_POWER_STAGE)
set folder $::env(STAGE_POWER_DIR)

# TT VIEWS AND DATABASE
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# NETLIST
# Tap, filler and decap cells are left out, as in the routed netlist, so
# that the simulator and the power session see the same instances.
if {$::env(STAGE_POWER_STEP) eq "netlist"} {
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $folder/netlist.v
  exit 0
}

# CLOCKS AND PARASITICS
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  final {
    read_spef $::env(STAGE_POWER_SPEF)
  }
  default {
    puts "FAIL no parasitics are known for the stage $stage"
    exit 1
  }
}

# ACTIVITY
# The netlist of the run and of this session come from one database, so a
# pin without activity means the two differ, and it fails rather than take
# the default input activity. Registers that the run never loads stay X,
# where a simulator without X holds them at 0 or 1, so their state-dependent
# power can differ slightly from sign-off's.
utl::teeStringBegin
if {[catch {read_saif -scope $::env(STAGE_POWER_SCOPE) $folder/load.saif} message]} {
  utl::teeStringEnd
  puts "FAIL no pin of $stage took activity from $folder/load.saif ($message)"
  exit 1
}
report_activity_annotation
set annotation [utl::teeStringEnd]
set annotated 0
regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated
set unannotated 0
regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated
puts "FIGURE stage_annotated_pins $annotated"
puts "FIGURE stage_unannotated_pins $unannotated"
if {$annotated == 0} {
  puts "FAIL no pin of $stage took activity from $folder/load.saif"
  exit 1
}
if {$unannotated > 0} {
  puts "FAIL $unannotated pins of $stage took no activity from $folder/load.saif"
  exit 1
}

# POWER BY GROUP
report_power -digits 6 > $folder/power.rpt
set handle [open $folder/power.rpt]
set text [read $handle]
close $handle
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
    puts "FAIL no $group row in $folder/power.rpt"
    exit 1
  }
  set mw($group) [expr {1000.0 * $watts}]
}

# Each SRAM is counted at 1.8 mW on top of its Liberty view.
set sram_mw 1.8
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set mw(Macro) [expr {$mw(Macro) + $macros * $sram_mw}]
set cell_mw [expr {$mw(Clock) + $mw(Sequential) + $mw(Combinational)}]

puts [format "FIGURE stage_cell_power_mw %.3f" $cell_mw]
puts [format "FIGURE stage_clock_power_mw %.3f" $mw(Clock)]
puts [format "FIGURE stage_sequential_power_mw %.3f" $mw(Sequential)]
puts [format "FIGURE stage_combinational_power_mw %.3f" $mw(Combinational)]
puts [format "FIGURE stage_macro_power_mw %.3f" $mw(Macro)]
puts [format "FIGURE stage_power_mw %.3f" [expr {$cell_mw + $mw(Macro)}]]

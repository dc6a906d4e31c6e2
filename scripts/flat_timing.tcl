set mode $::env(FLAT_MODE)
set process $::env(FLAT_CORNER)
set block_dir $::env(FLAT_BLOCK_DIR)
set column_dir $::env(FLAT_COLUMN_DIR)
set copies 4
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag "${mode}_$process"
set block_constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints/txpc"}]
set column_constraints [expr {[info exists ::env(FLAT_COLUMN_CONSTRAINTS)] ? $::env(FLAT_COLUMN_CONSTRAINTS) : "constraints/txpc_column"}]
set core_period [expr {[info exists ::env(FLAT_CORE_PERIOD_PS)] ? $::env(FLAT_CORE_PERIOD_PS) : 888.9}]
set failures 0

# DELAY MODEL
# Both designs are timed with the delay model of the sign-off timer. The
# setup file also defines joint_switching, which turns on and off the layout
# timer's own model of gate inputs that switch together.
if {![info exists ::env(FLAT_TIMER_SETUP)] || ![file readable $::env(FLAT_TIMER_SETUP)]} {
  puts "FAIL flat timing $mode at $process: no delay model setup (FLAT_TIMER_SETUP)"
  exit 1
}
source $::env(FLAT_TIMER_SETUP)

# LIBRARIES OF ONE CORNER
# The SRAMs have a typical view only, which stands in at every corner.
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_%_nldm_211120.lib.gz INVBUF_${vt}_%_nldm_220122.lib.gz OA_${vt}_%_nldm_211120.lib.gz \
                      SIMPLE_${vt}_%_nldm_211120.lib.gz SEQ_${vt}_%_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $process] $group]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $process]
set ::clock_tree_built 1

# INTERNAL WORST SLACK
# Paths that start at a register or SRAM of one copy and end at a register,
# SRAM or clock gate of the same copy, keyed by copy number. The block alone
# has the key "block".
proc copy_key {pin} {
  if {[regexp {^g_copy\[(\d+)\]\.u_txpc/} [get_full_name $pin] -> copy]} {
    return $copy
  }
  return block
}

proc internal_slack {delay} {
  set starts {}
  foreach pin [all_registers -clock_pins] {
    dict lappend starts [copy_key $pin] $pin
  }
  set ends {}
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] \
                      [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]] {
    dict lappend ends [copy_key $pin] $pin
  }
  set worst {}
  dict for {key from} $starts {
    if {![dict exists $ends $key]} continue
    set slacks {}
    foreach path [find_timing_paths -from $from -to [dict get $ends $key] -path_delay $delay -group_path_count 1] {
      lappend slacks [get_property $path slack]
    }
    if {[llength $slacks] > 0} {
      dict set worst $key [tcl::mathfunc::min {*}$slacks]
    }
  }
  return $worst
}

# BLOCK ALONE
# The block is timed first on its own netlist, parasitics and constraints, so
# that each copy can be held to the block's internal margin. Linking the
# column afterwards deletes these constraints.
read_verilog $block_dir/final.v
link_design txpc
read_sdc ${block_constraints}_$mode.sdc
set_propagated_clock [get_clocks {clk pclk}]
read_spef $block_dir/final.spef
set block_setup [internal_slack max]
set block_hold [internal_slack min]

# BOTH LEVELS
read_verilog $column_dir/final.v
link_design txpc_column

# CONSTRAINTS
# The column's own file gives the clocks, ports and resets. The copies'
# crossings, reset bounds and SRAM derates are added as each copy's own file
# sets them, because that file names the copy's ports.
read_sdc ${column_constraints}_$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {s_rst_n s_presetn}]
set_propagated_clock [get_clocks {clk pclk}]

# PARASITICS
for {set k 0} {$k < $copies} {incr k} {
  read_spef -path "g_copy\[$k\].u_txpc" $block_dir/final.spef
}
read_spef $column_dir/final.spef

if {[info exists ::env(FLAT_SPOIL)] && $::env(FLAT_SPOIL) ne ""} {
  source $::env(FLAT_SPOIL)
}

# MEAN REGISTER ARRIVAL
# Taken as sign-off takes it, midway between early and late at each rising
# clock pin, without the SRAMs and the clock gates.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    incr count
  }
  return [expr {$sum / $count}]
}

# CLOCK TREE
proc arrival_spread {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# The port budgets count from the SDC's latency, so a derivative can hold it
# to the measured mean (FLAT_ARRIVAL_TOLERANCE_PS).
set tolerance [expr {[info exists ::env(FLAT_ARRIVAL_TOLERANCE_PS)] ? $::env(FLAT_ARRIVAL_TOLERANCE_PS) : ""}]
foreach clock {clk pclk} {
  set mean [mean_arrival $clock]
  puts [format "FIGURE %s_mean_arrival_%s_ps %.1f" $clock $process $mean]
  set latency [expr {$clock eq "clk" ? $core_register_arrival : $apb_register_arrival}]
  puts [format "FIGURE %s_sdc_latency_%s_ps %.1f" $clock $process $latency]
  if {$tolerance ne "" && abs($mean - $latency) > $tolerance} {
    puts [format "FAIL %s latency %.1f ps in the SDC, mean register arrival %.1f ps at %s" $clock $latency $mean $process]
    incr failures
  }
}
if {$process eq "SS"} {
  lassign [arrival_spread clk] insertion skew
  puts [format "FIGURE clk_insertion_ps %.1f" $insertion]
  puts [format "FIGURE clk_skew_ps %.1f" $skew]
}

# WORST SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FIGURE setup_slack_%s_ps %.1f" $tag $setup]
puts [format "FIGURE hold_slack_%s_ps %.1f" $tag $hold]
if {$setup < 0 || $hold < 0} {
  incr failures
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# COPIES AGAINST THE BLOCK
# Each copy's internal paths are held to the block alone, in setup and in
# hold, so that the block's own sign-off margin holds in the column. A slack
# that is missing or not a finite time fails.
proc known_slack {worst key} {
  if {![dict exists $worst $key]} {
    return 0
  }
  set slack [dict get $worst $key]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

set copy_loss_limit 5.0
set copy_setup [internal_slack max]
set copy_hold [internal_slack min]
foreach {kind block_worst copy_worst} [list setup $block_setup $copy_setup hold $block_hold $copy_hold] {
  if {![known_slack $block_worst block]} {
    puts "FAIL no internal $kind slack of the block alone"
    incr failures
    continue
  }
  set reference [dict get $block_worst block]
  puts [format "FIGURE block_%s_slack_%s_ps %.1f" $kind $tag $reference]
  for {set k 0} {$k < $copies} {incr k} {
    if {![known_slack $copy_worst $k]} {
      puts "FAIL no internal $kind slack in copy $k"
      incr failures
      continue
    }
    set slack [dict get $copy_worst $k]
    puts [format "FIGURE copy_%d_%s_slack_%s_ps %.1f" $k $kind $tag $slack]
    if {$slack < $reference - $copy_loss_limit} {
      puts [format "FAIL copy %d %s slack %.1f ps is %.1f ps below the block's %.1f ps" \
        $k $kind $slack [expr {$reference - $slack}] $reference]
      incr failures
    }
  }
}

# CHAIN HOPS
# A hop runs from a flop of copy k through its north pins into a flop of
# copy k + 1, through the south pins that abut them.
for {set k 0} {$k < $copies - 1} {incr k} {
  set north [get_pins "g_copy\\\[$k\\\].u_txpc/n_*"]
  set next [expr {$k + 1}]
  set south [get_pins "g_copy\\\[$next\\\].u_txpc/s_*"]
  foreach {kind flag} {setup max hold min} {
    set paths [find_timing_paths -through $north -through $south -path_delay $flag -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL no timed path across hop $k to $next"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "FIGURE hop_%d_%d_%s_slack_%s_ps %.1f" $k $next $kind $tag $slack]
    if {$slack < 0} {
      incr failures
    }
  }
}

# INPUTS SWITCHING TOGETHER
# For information only. The layout timer's own model of inputs that switch
# together is pessimistic and depends on the copy's instance name.
joint_switching 1
puts [format "FIGURE setup_slack_joint_switching_%s_ps %.1f" $tag [worst_slack -max]]
joint_switching 0

if {$failures == 0} {
  puts "PASS flat timing $mode at $process"
} else {
  puts "FAIL flat timing $mode at $process: $failures checks below zero, over the limit or missing"
  exit 1
}

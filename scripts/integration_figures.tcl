set corner $::env(FIGURES_CORNER)
set database $::env(FIGURES_DB)
set parasitics $::env(FIGURES_SPEF)
source flow/settings.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc figure {name value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$name cannot be computed ($value)"
  }
  if {[string is integer -strict $value]} {
    puts "FIGURE $name $value"
  } else {
    puts [format "FIGURE %s %.1f" $name $value]
  }
}

foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# LIBRARIES OF ONE CORNER
# The SRAMs have a typical view only, which stands in at every corner.
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# ROUTED BLOCK
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $parasitics
set block [ord::get_db_block]
if {[info exists ::env(FIGURES_SPOIL)]} {
  source $::env(FIGURES_SPOIL)
}

# CLOCK INSERTION
# Rising-edge arrivals at the edge-triggered registers, without the SRAMs
# and the clock gates, timed with the driver that the constraints place on
# each clock pin. The earliest takes the early derate and the latest the
# late one. The mean lies midway between early and late at each register,
# as sign-off takes it, which is the arrival without derate.
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    fail "no register on $clock"
  }
  return $pins
}

foreach clock {clk pclk} {
  set sum 0.0
  set earliest Inf
  set latest -Inf
  set transition 0.0
  set registers [clock_registers $clock]
  foreach pin $registers {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($late + $early) / 2}]
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
    set transition [expr {max($transition, [get_property $pin slew_max])}]
  }
  figure ${clock}_insertion_mean_${corner}_ps [expr {$sum / [llength $registers]}]
  figure ${clock}_insertion_earliest_${corner}_ps $earliest
  figure ${clock}_insertion_latest_${corner}_ps $latest
  figure ${clock}_register_transition_${corner}_ps $transition
  figure ${clock}_pin_transition_${corner}_ps [get_property [get_ports $clock] slew_max]

  # The driver and the wire to the first buffer, which the chip replaces
  set first_load [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  if {[llength $first_load] != 1} {
    fail "$clock pin drives [llength $first_load] loads, one buffer expected"
  }
  figure ${clock}_first_buffer_arrival_${corner}_ps [get_property $first_load arrival_max_rise]
}

# PATHS THROUGH THE SRAMS
# Their timing rests on the typical-only views.
set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 6} {
  fail "[llength $srams] SRAMs found, 6 expected"
}
set sram_pins [get_pins -of_objects $srams]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
foreach {kind flag} {setup max hold min} {
  set worst Inf
  foreach paths [list [find_timing_paths -to $sram_inputs -path_delay $flag -group_path_count 1] \
                      [find_timing_paths -from $srams -path_delay $flag -group_path_count 1]] {
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  figure sram_${kind}_slack_${corner}_ps $worst
}

# Paths between the ports and the SRAMs, which would carry the SRAM model
# into the views
set through [concat [find_timing_paths -from [all_inputs] -through $sram_pins -unconstrained] \
                    [find_timing_paths -through $sram_pins -to [all_outputs] -unconstrained]]
figure sram_port_paths [llength $through]

# FEEDTHROUGHS
# Pin to pin, from the arrival at the south pin to that at the north pin.
# The hold exception on the resets is lifted here, so that their shortest
# path is reported too.
proc feedthrough {from to flag} {
  set paths [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay $flag -unconstrained]
  if {[llength $paths] != 1} {
    fail "no path from $from to $to"
  }
  set points [get_property [lindex $paths 0] points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

unset_path_exceptions -hold -from [get_ports {s_rst_n s_presetn}]
foreach {from to} {s_rst_n n_rst_n s_presetn n_presetn} {
  figure [string range $from 2 end]_feedthrough_max_${corner}_ps [feedthrough $from $to max]
  figure [string range $from 2 end]_feedthrough_min_${corner}_ps [feedthrough $from $to min]
}

# SCAN ENABLE
# Scan enable is held by case analysis in both modes. It is freed here and
# given a zero input delay, so that its arrivals count from the pin. Its
# loads are the scan flops and the test enables of every clock gate.
unset_case_analysis [get_ports s_scan_en]
set_input_delay 0 -clock clk [get_ports s_scan_en]
figure scan_en_feedthrough_max_${corner}_ps [feedthrough s_scan_en n_scan_en max]
figure scan_en_feedthrough_min_${corner}_ps [feedthrough s_scan_en n_scan_en min]

set path [lindex [find_timing_paths -from [get_ports s_scan_en] -to [get_ports n_scan_en] -unconstrained] 0]
set pin_arrival [get_property [lindex [get_property $path points] 0] arrival]
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
set earliest Inf
set latest -Inf
set transition 0.0
set slowest ""
set unreached 0
foreach pin $enables {
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  if {abs($late) > 1e6 || abs($early) > 1e6} {
    incr unreached
    continue
  }
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
  if {[get_property $pin slew_max] > $transition} {
    set transition [get_property $pin slew_max]
    set slowest [get_full_name $pin]
  }
}
if {$unreached > 0} {
  fail "scan enable reaches no arrival at $unreached of [llength $enables] enable pins"
}
figure scan_en_insertion_earliest_${corner}_ps [expr {$earliest - $pin_arrival}]
figure scan_en_insertion_latest_${corner}_ps [expr {$latest - $pin_arrival}]
figure scan_en_transition_${corner}_ps $transition

# The tree is held to half the Liberty limit of 320 ps at SS. The script
# carries on after a miss and exits with an error at its end.
set scan_enable_failed 0
if {$corner eq "SS"} {
  set limit 160.0
  if {$transition > $limit} {
    puts [format "FAIL scan enable transition %.1f ps at %s, limit %.1f ps" $transition $slowest $limit]
    set scan_enable_failed 1
  } else {
    puts [format "PASS scan enable transition %.1f ps at %s, limit %.1f ps" $transition $slowest $limit]
  }
}

# The rest depends on the netlist alone, so it is printed once.
if {$corner ne "SS"} {
  exit 0
}
figure scan_en_loads [llength $enables]

# CLOCK GATES ON THE WAY TO EACH REGISTER
# Each clock pin is traced back through buffers, inverters and clock gates
# to a clock port. The gates met on the way are kept, the nearest first.
proc trace_clock {net} {
  if {$net eq "NULL"} {
    return [list "" {}]
  }
  set name [$net getName]
  if {[dict exists $::traced $name]} {
    return [dict get $::traced $name]
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {$result ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [trace_clock [[$inst findITerm CLK] getNet]] root gates
      set result [list $root [linsert $gates 0 [$inst getName]]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set result [trace_clock [[$inst findITerm A] getNet]]
    } else {
      set result [list "" {}]
    }
  }
  dict set ::traced $name $result
  return $result
}

set traced [dict create]
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match "u_gate_*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend root_gates [$inst getName]
  }
}
if {[llength $root_gates] != 5} {
  fail "[llength $root_gates] root clock gates found, 5 expected"
}

# A register is free running with no gate on its way, enable gated when only
# gates that synthesis inferred lie there, and else counted under its root gate.
set clocked 0
foreach clock {clk pclk} {
  set free [dict create]
  set enable_gated [dict create]
  set by_root [dict create]
  set total 0
  foreach pin [clock_registers $clock] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [trace_clock [[$inst findITerm [get_property $pin lib_pin_name]] getNet]] root gates
    if {$root ne $clock} {
      fail "[$inst getName] traces back to '$root', not to $clock"
    }
    incr total
    set name [$inst getName]
    set dot [string first . $name]
    set unit [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "top"}]
    set root_gate [lsearch -inline -glob $gates u_gate_*]
    if {[llength $gates] == 0} {
      dict incr free $unit
    } elseif {$root_gate eq ""} {
      dict incr enable_gated $unit
    } else {
      dict incr by_root [lindex [split $root_gate .] 0]
    }
  }
  figure ${clock}_registers $total
  incr clocked $total
  foreach {kind counts} [list free_running $free enable_gated $enable_gated behind $by_root] {
    set sum 0
    foreach key [lsort [dict keys $counts]] {
      figure ${clock}_${kind}_${key} [dict get $counts $key]
      incr sum [dict get $counts $key]
    }
    figure ${clock}_${kind}_total $sum
  }
}

set register_count 0
foreach cell [all_registers -edge_triggered -cells] {
  if {![regexp {^(fakeram|ICG)} [get_property $cell ref_name]]} {
    incr register_count
  }
}
if {$register_count != $clocked} {
  fail "[expr {$register_count - $clocked}] of $register_count registers are on neither clock"
}

# SCAN CHAINS
# Each chain is walked from its scan input through the SI pins, with the
# buffers and inverters between flops, to its scan output. A QN net also
# feeds the logic, so a buffer or inverter counts only when a scan input or
# the scan output lies behind it.
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "$::scan_out_port\[$::index\]"} {
      return [list port $bterm NULL 0]
    }
  }
  if {$depth > 6} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set behind [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {$behind eq ""} continue
    lassign $behind kind object next inverters
    return [list $kind $object $next [expr {$inverters + [string match INV* $master]}]]
  }
  return {}
}

set chains [expr {$scan_clk_chains + $scan_pclk_chains}]
for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set flops 0
  set inverters 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $flops <= 100000} {
    set stage [next_stage $net 0]
    if {$stage eq ""} break
    lassign $stage kind object net passed
    incr inverters $passed
    if {$kind eq "port"} {
      set ended 1
      break
    }
    incr flops
    set root [lindex [trace_clock [[$object findITerm CLK] getNet]] 0]
    if {[lsearch -exact $clocks $root] < 0} {
      lappend clocks $root
    }
  }
  if {!$ended || $flops == 0} {
    fail "chain $index stops after $flops flops without reaching $scan_out_port\[$index\]"
  }
  if {[llength $clocks] != 1} {
    fail "chain $index runs on the clocks '$clocks'"
  }
  figure scan_chain_${index}_${clocks}_flops $flops
  figure scan_chain_${index}_inverters $inverters
}

# REGISTER STAGES ACROSS A HOP
# The fewest registers on any path from a south pin to a north pin, or
# back, give the cycles that a hop adds. A combinational path counts zero.
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [[$block findInst [get_full_name $cell]] getName] 1
}

proc register_stages {from to} {
  set frontier [list [[$::block findBTerm $from] getNet]]
  set visited [dict create]
  for {set stages 0} {$stages < 4} {incr stages} {
    set crossed {}
    while {[llength $frontier] > 0} {
      set frontier [lassign $frontier net]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $to} {
          return $stages
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal]} continue
          if {[dict exists $::register_cells [$inst getName]]} {
            lappend crossed [$output getNet]
          } else {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    set frontier $crossed
  }
  fail "no path from $from to $to within four registers"
}

set forward [register_stages s_apb_psel n_apb_psel]
set back [register_stages n_apb_pready s_apb_pready]
figure apb_forward_registers $forward
figure apb_return_registers $back
figure apb_hop_cycles [expr {$forward + $back}]
figure strobe_hop_registers [register_stages s_slot_strobe n_slot_strobe]
figure time_base_hop_registers [register_stages {s_time_base[0]} {n_time_base[0]}]
figure rst_n_hop_registers [register_stages s_rst_n n_rst_n]

if {$scan_enable_failed} {
  exit 1
}

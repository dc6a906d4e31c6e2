source flow/settings.tcl
set process $::env(CHECK_CORNER)
set check_sdc $::env(CHECK_SDC)
set table_file $::env(CHECK_TABLE)
set reference_table [expr {[info exists ::env(CHECK_REFERENCE_TABLE)] ? $::env(CHECK_REFERENCE_TABLE) : ""}]
set undelayed_ports $::env(CHECK_UNDELAYED_PORTS)
set tolerance_ps 0.1
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# LIBRARIES OF ONE CORNER
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${process}_] $lib]
}

# FINAL NETLIST AND PARASITICS
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The project's own file measures its reference pins in this session, so it
# gets the flow's setting for a built tree and propagated clocks. The
# hand-off file is read alone and must propagate the clocks itself.
set handle [open $check_sdc]
set sdc_text [read $handle]
close $handle
if {$reference_table eq ""} {
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $process]
  set ::clock_tree_built 1
} else {
  foreach line [split $sdc_text \n] {
    if {[regexp {^\s*source\s|::env|at_mean_arrival|mean_clock_arrival|(?:^|[\s\"\{])/[A-Za-z]} $line]} {
      fail "the hand-off file depends on this machine: [string trim $line]"
    }
  }

  # Every exception sits in a run of lines under its reason.
  set explained 0
  foreach line [split $sdc_text \n] {
    if {[regexp {^\s*#} $line]} {
      set explained 1
    } elseif {[regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing|set_clock_groups)\M} $line]} {
      if {!$explained} {
        fail "no reason is given for: [string trim $line]"
      }
    } else {
      set explained 0
    }
  }
}
if {[catch {with_output_to_variable read_messages {read_sdc $check_sdc}} message]} {
  fail "reading $check_sdc stopped: $message"
  set read_messages ""
}
if {$reference_table eq ""} {
  set_propagated_clock [all_clocks]
}
foreach line [lsort -unique [split $read_messages \n]] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "reading $check_sdc: [string trim $line]"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# PORTS WITHOUT DELAYS
# check_setup names them, under a count that the names must add up to. Clock
# ports and the stated ports may lack a delay.
proc setup_names {option} {
  with_output_to_variable text {check_setup -verbose $option}
  set names {}
  set counted 0
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name] && $listing} {
      lappend names $name
    } elseif {[regexp -nocase {warning.* (\d+) } $line -> count]} {
      incr counted $count
      set listing 1
    } else {
      set listing 0
    }
  }
  if {$counted != [llength $names]} {
    fail "check_setup $option counted $counted and named [llength $names]"
  }
  return $names
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach name [concat [setup_names -no_input_delay] [setup_names -no_output_delay]] {
  if {$name in $clock_ports} continue
  if {$name ni $undelayed_ports} {
    fail "port $name has no delay"
  }
}

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
# An input port that drives nothing has no path to constrain.
set unread_inputs {}
foreach port [all_inputs] {
  set loads {}
  foreach net [get_nets -quiet -of_objects $port] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] == 0} {
    lappend unread_inputs [get_full_name $port]
  }
}
set unconstrained [setup_names -unconstrained_endpoints]
foreach name $unconstrained {
  if {$name ni $unread_inputs} {
    fail "endpoint $name is unconstrained"
  }
}
set unclocked [setup_names -no_clock]
foreach name $unclocked {
  fail "clock pin $name has no clock"
}
puts "FIGURE unread_inputs [llength $unread_inputs] $unread_inputs"
puts "FIGURE unconstrained_endpoints [llength $unconstrained]"
puts "FIGURE unclocked_pins [llength $unclocked]"

# WORST SLACK BY GROUP AND BY PORT
# The project's outputs count from a register inside the block, which shares
# the top of the tree with the launching register, so their slack carries a
# reconvergence credit that no plain number can. Ports are therefore also
# timed without that credit, where both files must agree exactly.
proc port_slacks {level} {
  upvar table table clock_ports clock_ports
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] > 0} {
        dict set table [list $level $name $kind] [get_property [lindex $paths 0] slack]
      }
    }
  }
}

set table {}
foreach group [sta::path_group_names] {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      dict set table [list group $group $kind] [get_property [lindex $paths 0] slack]
    }
  }
}
foreach clock [all_clocks] {
  if {![dict exists $table [list group [get_name $clock] setup]]} {
    fail "no setup path is timed on [get_name $clock]"
  }
}
port_slacks port
set sta_crpr_enabled 0
port_slacks port_without_credit
set sta_crpr_enabled 1
foreach name $undelayed_ports {
  if {![dict exists $table [list port $name setup]]} {
    fail "port $name has neither a delay nor a bound"
  }
}
set handle [open $table_file w]
dict for {key slack} $table {
  puts $handle "[join $key \t]\t$slack"
}
close $handle

# AGAINST THE PROJECT'S OWN CONSTRAINTS
# Groups and ports without the credit must agree. With the credit, a port
# may only be more pessimistic than with the project's constraints.
if {$reference_table ne ""} {
  set reference {}
  set handle [open $reference_table]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] level name kind slack
    dict set reference [list $level $name $kind] $slack
  }
  close $handle
  if {[dict size $reference] == 0} {
    fail "$reference_table holds no slack"
  }
  set worst {group 0.0 port_without_credit 0.0 port 0.0}
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $table]]] {
    lassign $key level name kind
    if {![dict exists $table $key] || ![dict exists $reference $key]} {
      fail "$kind of [string map {_ " "} $level] $name is timed with only one of the two files"
      continue
    }
    set slack [dict get $table $key]
    set expected [dict get $reference $key]
    if {$level eq "group"} {
      puts [format "FIGURE %s_%s_slack_ps %.2f %.2f" $kind [string map {" " _} $name] $slack $expected]
    }
    if {$level eq "port"} {
      dict set worst port [expr {max([dict get $worst port], $expected - $slack)}]
      if {$slack > $expected + $tolerance_ps} {
        fail [format "%s slack of port %s is %.2f ps, more than the %.2f ps with the project's constraints" \
          $kind $name $slack $expected]
      }
      continue
    }
    set difference [expr {abs($slack - $expected)}]
    dict set worst $level [expr {max([dict get $worst $level], $difference)}]
    if {$difference > $tolerance_ps} {
      fail [format "%s slack of %s %s is %.2f ps, %.2f ps with the project's constraints" \
        $kind [string map {_ " "} $level] $name $slack $expected]
    }
  }
  puts [format "FIGURE group_slack_difference_ps %.3f" [dict get $worst group]]
  puts [format "FIGURE port_slack_difference_ps %.3f" [dict get $worst port_without_credit]]
  puts [format "FIGURE port_credit_lost_ps %.2f" [dict get $worst port]]
}

if {$failures == 0} {
  puts "PASS [file tail $check_sdc] at $process"
} else {
  puts "FAIL [file tail $check_sdc] at $process: $failures failures"
  exit 1
}

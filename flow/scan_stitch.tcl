source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK OF EACH SCAN FLOP
# Walk back from the clock pin through root gates and buffers to the port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# CHAIN ORDER BY LOCATION
# Flops are split into strips by x, one strip a chain, and each strip is
# walked from south to north in a serpentine.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops row_pitch} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend keyed [list [expr {$y / $row_pitch}] $x $flop]
  }
  set order {}
  set row_keys [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set direction -increasing
  foreach row $row_keys {
    set row_items [lsearch -all -inline -index 0 -integer $keyed $row]
    foreach item [lsort $direction -integer -index 1 $row_items] {
      lappend order [lindex $item 2]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# VALUES IN RESET
# n_scan_out must be known once reset has acted, so a chain ends on a flop
# whose output the asserted resets fix. Values are traced back through
# buffers, inverters, simple gates and flops whose clock runs in reset.
# Complex gates count as unknown, which only passes over some flops.
set held_values [dict create]
dict for {port level} $reset_port_levels {
  dict set held_values [[$block findBTerm $port] getNet] $level
}
dict set held_values [[$block findBTerm $scan_enable_port] getNet] 0

proc net_value {net depth} {
  global held_values
  if {$net eq "NULL" || $depth > 48} {
    return ""
  }
  if {[dict exists $held_values $net]} {
    return [dict get $held_values $net]
  }
  dict set held_values $net ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set held_values $net [reset_value $iterm [expr {$depth + 1}]]
    }
  }
  return [dict get $held_values $net]
}

proc pin_value {inst pin depth} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [net_value [$iterm getNet] $depth]
}

proc invert {value} {
  return [expr {$value eq "" ? "" : 1 - $value}]
}

proc reset_value {output depth} {
  set inst [$output getInst]
  set master [[$inst getMaster] getName]
  switch -regexp -matchvar match -- $master {
    {^(BUF|HB)} { return [pin_value $inst A $depth] }
    {^INV} { return [invert [pin_value $inst A $depth]] }
    {^TIEHI} { return 1 }
    {^TIELO} { return 0 }
    {^(N?)(AND|OR)[0-9]x} {
      set inverted [expr {[lindex $match 1] eq "N"}]
      set controlling [expr {[lindex $match 2] eq "AND" ? 0 : 1}]
      set known 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set value [net_value [$iterm getNet] $depth]
        if {$value eq $controlling} {
          return [expr {$controlling ^ $inverted}]
        }
        if {$value eq ""} {
          set known 0
        }
      }
      return [expr {$known ? (1 - $controlling) ^ $inverted : ""}]
    }
    {^DFFASRHQN} {
      if {[pin_value $inst RESETN $depth] eq "0"} { return 1 }
      if {[pin_value $inst SETN $depth] eq "0"} { return 0 }
    }
  }
  if {![regexp {^(DFFHQN|SDFH|DFFASRHQN)} $master] || ![clock_runs [[$inst findITerm CLK] getNet] $depth]} {
    return ""
  }
  if {[$inst findITerm SE] ne "NULL" && [pin_value $inst SE $depth] ne "0"} {
    return ""
  }
  return [invert [pin_value $inst D $depth]]
}

# A clock runs in reset when every gate on its way from the port is held open.
proc clock_runs {net depth} {
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[pin_value $driver ENA $depth] ne "1" && [pin_value $driver SE $depth] ne "1"} {
        return 0
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

set row_pitch [expr {int(2.0 * $dbu)}]
set chains {}
foreach {domain count} [list clk $scan_clk_chains pclk $scan_pclk_chains] {
  set flops [lsort -integer -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} \
    [dict get $domains $domain]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set order [serpentine [lrange $flops $first $last] $row_pitch]
    # The chain ends on the flop nearest its serpentine end that holds a
    # known value in reset and is not the first stage of a synchronizer.
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      set flop [lindex $order $tail]
      set unsafe 0
      foreach pattern $sync_first_stage {
        if {[string match $pattern [$flop getName]]} {
          set unsafe 1
        }
      }
      if {!$unsafe && [reset_value [$flop findITerm QN] 0] ne ""} break
    }
    if {$tail < 0} {
      error "no flop of $domain strip $strip holds a known value in reset"
    }
    set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]
    lappend chains [list $domain $order]
  }
}

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster $scan_buffer]
set report [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set previous [port_net $block "$scan_in_port\[$index\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # The RTL ties the scan output low, so the port is moved onto a buffer
  # behind the last flop.
  set out_name "$scan_out_port\[$index\]"
  set out_term [$block findBTerm $out_name]
  set tied [$out_term getNet]
  $out_term disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $tied
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_term connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $order end]
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "chain %d %s %d flops from %s to %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
  incr index
}
close $report

# SCAN ENABLE TREE
# Enables are grouped by place, level by level, each group under a buffer at
# its centre. The port drives one small buffer beside its pin, and that
# buffer drives the root and the feedthrough to the north pin.
proc buffer_group {block master name sinks} {
  set net [odb::dbNet_create $block $name]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
    lassign [centre [$sink getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc group_by_place {block master prefix sinks size} {
  set keyed [lmap sink $sinks {list {*}[centre [$sink getInst]] $sink}]
  set keyed [lsort -integer -index 0 $keyed]
  set columns [expr {int(ceil(sqrt(double([llength $keyed]) / $size / 2)))}]
  set per_column [expr {int(ceil(double([llength $keyed]) / $columns))}]
  set inputs {}
  set group 0
  for {set start 0} {$start < [llength $keyed]} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $size} {
      set members [lmap item [lrange $column $first [expr {$first + $size - 1}]] {lindex $item 2}]
      lappend inputs [buffer_group $block $master "${prefix}_$group" $members]
      incr group
    }
  }
  return $inputs
}

# The legalizer takes the cell into the nearest free row.
proc place_by_pin {block inst bterm} {
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {min([$box yMin], [[$block getDieArea] yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set port_term [$block findBTerm $scan_enable_port]
set enable_net [$port_term getNet]
$enable_net setDoNotTouch 0
set enables {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend enables [$inst findITerm SE]
  } elseif {[string match ICG* $master]} {
    lappend enables [$inst findITerm SE]
    incr gates
  }
}

# Synthesis drives the feedthrough through one buffer on the port net. It
# moves under the north pin.
set feedthrough_term [$block findBTerm $scan_feedthrough_port]
set feedthrough ""
foreach iterm [[$feedthrough_term getNet] getITerms] {
  if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL" && [[[$iterm getInst] findITerm A] getNet] eq $enable_net} {
    set feedthrough [$iterm getInst]
  }
}
if {$feedthrough eq ""} {
  error "$scan_feedthrough_port is not driven by a buffer on $scan_enable_port"
}
place_by_pin $block $feedthrough $feedthrough_term

set inputs $enables
set counts {}
foreach {level master fanout} $scan_enable_levels {
  set inputs [group_by_place $block [[ord::get_db] findMaster $master] scan_enable_$level $inputs $fanout]
  lappend counts "[llength $inputs] $level"
}
set root_input [buffer_group $block [[ord::get_db] findMaster $scan_root_buffer] scan_enable_root $inputs]

set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] scan_enable_port_buffer]
set port_net [odb::dbNet_create $block scan_enable_port]
[$port_buffer findITerm Y] connect $port_net
foreach iterm [concat [list $root_input] [$enable_net getITerms]] {
  $iterm disconnect
  $iterm connect $port_net
}
[$port_buffer findITerm A] connect $enable_net
place_by_pin $block $port_buffer $port_term
if {[llength [$enable_net getITerms]] != 1} {
  error "$scan_enable_port has [llength [$enable_net getITerms]] loads after the tree, one expected"
}

# Repair would resize and rebuffer the tree against the timing of a net that
# is constant in both modes, so every net and buffer of it is kept.
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
foreach object [list $enable_net [$feedthrough_term getNet] $feedthrough] {
  $object setDoNotTouch 1
}
puts "scan enable tree: [llength $enables] enables of which $gates on clock gates, [join $counts {, }] buffers"

# Synthesis tied the test enable of each inferred clock gate low, which
# would stop its clock in shift. A tie cell left without a load goes.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "removed $removed tie cells without a load"
global_connect

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def

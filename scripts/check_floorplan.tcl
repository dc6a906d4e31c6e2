source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/placed.def
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# OUTLINE AND UTILIZATION
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {abs($width * $aspect_ratio - $height) > 0.01 * $height} {
  fail "outline [um $width] x [um $height] um is not twice as wide as tall"
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set used [expr {$cell_area / ([$core dx] * double([$core dy]))}]
puts [format "outline %s x %s um, utilization %.1f%%" [um $width] [um $height] [expr {100 * $used}]]
if {$used < $utilization - 0.01 || $used > $utilization + 0.12} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization + 12}]]
}

# MACROS, HALOS AND CHANNELS
set halo [expr {int(round($row_halo * $dbu))}]
set channel [expr {int(round($bank_channel * $dbu))}]
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts {}
foreach macro $macros {
  set name [$macro getName]
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  if {[$macro getOrient] ne "R0"} {
    fail "macro $name is [$macro getOrient], so its pins do not face west"
  }
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set pin_channel [list [expr {$x0 - $channel}] $y0 $x0 $y1]
  if {[lindex $pin_channel 0] < [$core xMin]} {
    fail "macro $name has no pin channel inside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $pin_channel [box_of [$other getBBox]]]} {
      fail "macro [$other getName] blocks the pin channel of $name"
    }
  }
}
set banks [lsearch -all -inline -regexp [lmap m $macros {list [[$m getMaster] getName] $m}] {^fakeram_256x64 }]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set on_south 0
set on_east 0
foreach item $banks {
  set box [[lindex $item 1] getBBox]
  if {[$box yMin] == [$die yMin]} {
    incr on_south
  }
  if {[$die xMax] - [$box xMax] < $site_step} {
    incr on_east
  }
}
if {$on_south != 4 || $on_east != 1} {
  fail "expected four input banks on the south edge and the skid bank on the east edge, found $on_south and $on_east"
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box_of [$row getBBox]] $keepout]} {
      fail "row [$row getName] enters a macro halo"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach keepout $keepouts {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} {
      fail "cell [$inst getName] lies in a macro halo"
    }
  }
}

# PINS
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [box_of $box]]
    }
  }
  return {}
}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shape [pin_shape $bterm]
  if {$shape eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      fail "pin $name is not placed"
    }
    continue
  }
  lassign $shape layer x y box
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(in_|clk$|pclk$)} $name]} {
    set side west
    set expected $we_pin_layer
    set on_edge [expr {[lindex $box 0] == [$die xMin]}]
  } elseif {[regexp {^out_} $name]} {
    set side east
    set expected $we_pin_layer
    set on_edge [expr {[lindex $box 2] == [$die xMax]}]
  } elseif {[regexp {^s_} $name]} {
    set side south
    set expected $ns_pin_layer
    set on_edge [expr {[lindex $box 1] == [$die yMin]}]
    lappend south [list $x $name]
  } elseif {[regexp {^n_} $name]} {
    set side north
    set expected $ns_pin_layer
    set on_edge [expr {[lindex $box 3] == [$die yMax]}]
    dict set north $name $x
  } else {
    fail "pin $name belongs to no edge"
    continue
  }
  if {$layer ne $expected || !$on_edge} {
    fail "pin $name is not on the $side edge on $expected"
  }
  if {$side in {south north}} {
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {$x > [$macro_box xMin] - $halo && $x < [$macro_box xMax] + $halo} {
        fail "pin $name lies over macro [$macro getName]"
      }
    }
  }
}
if {[llength $south] != 130 || [dict size $north] != 130} {
  fail "expected 130 pins on each of the north and south edges, found [llength $south] and [dict size $north]"
}
set previous -1
foreach item [lsort -integer -index 0 $south] {
  lassign $item x name
  set twin [string map {scan_in scan_out} "n_[string range $name 2 end]"]
  if {![dict exists $north $twin]} {
    fail "pin $name has no twin $twin"
    continue
  }
  if {[dict get $north $twin] != $x} {
    fail "pin $twin is at x [um [dict get $north $twin]], its twin $name at [um $x]"
  }
  if {[dict get $north $twin] <= $previous} {
    fail "north pins are not in the order of the south pins at $twin"
  }
  set previous [dict get $north $twin]
}

# SCAN CHAINS
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chains [expr {$scan_clk_chains + $scan_pclk_chains}]
# Repair may put buffers and inverters into the chain, so the walk searches
# through both, breadth first. The chain's polarity is left to the shift
# simulation.
proc chain_step {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst]
        }
        if {([string match BUF* $master] || [string match INV* $master]) && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "${::scan_out_port}*" [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
    }
    set frontier $next
  }
  return {}
}

for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {1} {
    set step [chain_step $net]
    if {[lindex $step 0] ne "flop"} {
      set end [lindex $step 1]
      break
    }
    set inst [lindex $step 1]
    dict incr scan_flops [$inst getName]
    set last [$inst getName]
    incr length
    if {$length > [dict size $scan_flops]} {
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  puts "chain $index: $length flops, last $last"
  if {$end ne "$scan_out_port\[$index\]" || $length == 0} {
    fail "chain $index does not run from $scan_in_port\[$index\] to $scan_out_port\[$index\]"
  }
  foreach pattern $sync_first_stage {
    if {[string match $pattern $last]} {
      fail "chain $index ends on synchronizer stage $last"
    }
  }
}
set unchained 0
dict for {name count} $scan_flops {
  if {$count != 1} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are not on exactly one chain"
}
# Every scan flop and every clock gate, inferred ones included, must take
# its test enable from the port, or a gated branch stops in shift.
set enable [[$block findBTerm $scan_enable_port] getNet]
set enable_users [dict keys $scan_flops]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enable_users [$inst getName]
    incr gate_count
  }
}
puts "scan enable: [dict size $scan_flops] flops and $gate_count clock gates"
foreach name $enable_users {
  set inst [$block findInst $name]
  set net [[$inst findITerm SE] getNet]
  for {set level 0} {$level < 16 && $net ne $enable && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $enable} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      fail "test enable of clock gate $name does not come from $scan_enable_port through its buffer tree"
    } else {
      fail "scan enable of $name does not come from $scan_enable_port through its buffer tree"
    }
  }
}

# ROUTING LAYERS
set top_number [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
if {$top_number > 7} {
  fail "signal layers $signal_layers reach above M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        fail "supply net [$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M7"} {
    fail "supply $net has block pins on [lsort -unique $layers], not on M7 alone"
  }
}

# Long lists of one kind are cut to their first few entries.
set shown [dict create]
foreach failure $failures {
  set kind [lrange $failure 0 0]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 5} {
    puts "FAIL $failure"
  }
}
dict for {kind count} $shown {
  if {$count > 5} {
    puts "FAIL ... and [expr {$count - 5}] more of kind '$kind'"
  }
}
if {[llength $failures] > 0} {
  exit 1
}
puts "floorplan check passed"

source flow/settings.tcl
set check_dir $::env(CHECK_DIR)
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}
set block [ord::get_db_block]

# CHAIN WALK
# A QN net also feeds the logic, so a buffer or inverter is taken as part
# of the chain only when a scan input or a port lies behind it. Inverters
# on the way are counted, as they change the expected polarity. In a
# column the chain passes whole copies, from a scan input to the scan
# output of the same index.
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet] 0]
    }
    if {[[$inst getMaster] isBlock] && $pin eq "$::scan_in_port\[$::index\]"} {
      return [list copy $inst [[$inst findITerm "$::scan_out_port\[$::index\]"] getNet] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port*" [$bterm getName]]} {
      return [list port [$bterm getName] NULL 0]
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
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set behind [next_stage $output [expr {$depth + 1}]]
    if {$behind eq ""} continue
    lassign $behind kind object next inverters
    return [list $kind $object $next [expr {$inverters + [string match INV* $master]}]]
  }
  return {}
}

# LENGTHS
# A block's lengths come from its stitch record. A column chain passes
# every copy once, so its length is the copy's times the number of copies,
# and each pass adds the inverters of the copy's own walk.
set record [dict create]
set copy_inverters [dict create]
set copies 0
if {[info exists ::env(CHECK_COPY_CHAINS)] && $::env(CHECK_COPY_CHAINS) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr copies
    }
  }
  set handle [open $::env(CHECK_COPY_CHAINS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      lassign $line index length inverters
      dict set record $index [expr {$copies * $length}]
      dict set copy_inverters $index $inverters
    }
  }
  close $handle
} else {
  set handle [open $::env(CHECK_CHAIN_RECORD)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain ([0-9]+) \S+ ([0-9]+) flops} $line -> index length]} {
      dict set record $index $length
    }
  }
  close $handle
}

# WALK
set chains [expr {$scan_clk_chains + $scan_pclk_chains}]
set listing [open $check_dir/chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set flops 0
  set passed_copies 0
  set inverters 0
  set end none
  set order [open $check_dir/chain_$index.txt w]
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set stage [next_stage $net 0]
    if {$stage eq ""} break
    lassign $stage kind object net passed
    incr inverters $passed
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "copy"} {
      incr passed_copies
      incr inverters [dict get $copy_inverters $index]
    } else {
      incr flops
    }
    puts $order [$object getName]
  }
  close $order
  set expected [expr {[dict exists $record $index] ? [dict get $record $index] : 0}]
  puts $listing "$index $expected $inverters"
  puts "chain $index: $flops flops, $passed_copies copies and $inverters inverters to $end, $expected flops expected"
}
close $listing

if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  write_verilog $::env(CHECK_NETLIST)
}

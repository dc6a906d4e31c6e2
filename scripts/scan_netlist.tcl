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
# on the way are counted, as they change the expected polarity.
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet] 0]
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

# LENGTHS FROM THE STITCH RECORD
set record [dict create]
set handle [open $::env(CHECK_CHAIN_RECORD)]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain ([0-9]+) \S+ ([0-9]+) flops} $line -> index length]} {
    dict set record $index $length
  }
}
close $handle

set chains [expr {$scan_clk_chains + $scan_pclk_chains}]
set listing [open $check_dir/chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set flops 0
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
    incr flops
    puts $order [$object getName]
  }
  close $order
  set expected [expr {[dict exists $record $index] ? [dict get $record $index] : 0}]
  puts $listing "$index $expected $inverters"
  puts "chain $index: $flops flops and $inverters inverters to $end, $expected flops in the stitch record"
}
close $listing

write_verilog $check_dir/txpc_scan.v

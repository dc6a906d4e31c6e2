source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/pdn.odb

# SWAP FLOPS FOR SCAN FLOPS
# The router has no scan replacement for this library, so each plain flop is
# rebuilt as its scan twin under the same name. Scan inputs stay open until
# the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  regexp {^(DFFHQNx[0-9])_(.*)$} [[$inst getMaster] getName] -> base suffix
  set scan_master [[ord::get_db] findMaster "[dict get $scan_flop_map $base]_$suffix"]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "flops without scan: $left"

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def

set spoiled_block [ord::get_db_block]
foreach inst [$spoiled_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    break
  }
}
foreach bpin [[$spoiled_block findBTerm n_slot_strobe] getBPins] {
  foreach box [$bpin getBoxes] {
    set shifted [list [expr {[$box xMin] + 96}] [$box yMin] [expr {[$box xMax] + 96}] [$box yMax]]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$shifted
  }
}
foreach spoiled_gate [$spoiled_block getInsts] {
  if {[[$spoiled_gate getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set spoiled_tie [odb::dbInst_create $spoiled_block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spoiled_scan_enable_tie]
  set spoiled_net [odb::dbNet_create $spoiled_block spoiled_scan_enable]
  [$spoiled_tie findITerm L] connect $spoiled_net
  [$spoiled_gate findITerm SE] disconnect
  [$spoiled_gate findITerm SE] connect $spoiled_net
  $spoiled_tie setLocation [[$spoiled_gate getBBox] xMin] [[$spoiled_gate getBBox] yMin]
  $spoiled_tie setPlacementStatus PLACED
  puts "spoiled: [$spoiled_gate getName] has its test enable tied low"
  break
}

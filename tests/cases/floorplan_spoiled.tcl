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

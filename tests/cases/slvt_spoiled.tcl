set spoiled_db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF|NAND2|NOR2|XOR2|AO|OA).*_ASAP7_75t_[RL]$} $name]} continue
  set twin [$spoiled_db findMaster [regsub {_(R|L)$} $name _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# One leaf of the scan enable tree on the weakest buffer
set leaf [[ord::get_db_block] findInst scan_enable_leaf_0_buffer]
if {$leaf eq "NULL"} {
  error "scan_enable_leaf_0_buffer not found"
}
$leaf setDoNotTouch 0
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]

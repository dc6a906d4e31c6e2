set spoiled_block [ord::get_db_block]
set weak_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$spoiled_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set leaves 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr leaves
    }
  }
  if {$leaves > 8} {
    $inst swapMaster $weak_buffer
    set core [$spoiled_block getCoreArea]
    $inst setLocation [$core xMin] [$core yMin]
    break
  }
}

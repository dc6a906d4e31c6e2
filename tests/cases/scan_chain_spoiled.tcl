foreach spoiled_flop [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$spoiled_flop getMaster] getName]]} continue
  set spoiled_si [$spoiled_flop findITerm SI]
  set spoiled_driver ""
  foreach iterm [[$spoiled_si getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set spoiled_driver [$iterm getInst]
    }
  }
  if {$spoiled_driver eq ""} continue
  set bypass [[$spoiled_driver findITerm SI] getNet]
  $spoiled_si disconnect
  $spoiled_si connect $bypass
  puts "spoiled: [$spoiled_driver getName] is bypassed"
  break
}

set spoiled_block [ord::get_db_block]
set first_net [[$spoiled_block findBTerm "s_scan_in\[3\]"] getNet]
foreach iterm [$first_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first_flop [$iterm getInst]
  }
}
set second_net [[$first_flop findITerm QN] getNet]
foreach iterm [$second_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $first_net
    break
  }
}

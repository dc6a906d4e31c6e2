# Spoiled clock tree: the leaf buffer with more than eight registers that lies
# farthest from the core's south-west corner becomes a BUFx2 at that corner,
# so that its registers' clock arrives late.
set spoiled_block [ord::get_db_block]
set weak_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$spoiled_block getCoreArea]
set farthest ""
set farthest_distance -1
foreach inst [$spoiled_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set leaves 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr leaves
    }
  }
  if {$leaves <= 8} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - [$core xMin], $y - [$core yMin])}]
  if {$distance > $farthest_distance} {
    set farthest $inst
    set farthest_distance $distance
  }
}
if {$farthest eq ""} {
  error "no leaf buffer with more than eight registers to spoil"
}
$farthest swapMaster $weak_buffer
$farthest setLocation [$core xMin] [$core yMin]
puts "spoiled [$farthest getName], moved [format %.1f [expr {$farthest_distance / 1000.0}]] um"

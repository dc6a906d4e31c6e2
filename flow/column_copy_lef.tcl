lassign $argv source_lef target_lef

# The copy's abstract bloats its obstructions past the outline, over the pins
# of the copy abutted next to it and over the wires that reach its own edge
# pins. The column reads a copy with every obstruction clipped to the outline.
set handle [open $source_lef]
set lines [split [read $handle] \n]
close $handle

set width 0
set height 0
set in_obstruction 0
set output {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
    set line [format "%s%s %s %s %s ;" $lead [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
      [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
  }
  lappend output $line
}

set handle [open $target_lef w]
puts -nonewline $handle [join $output \n]
close $handle

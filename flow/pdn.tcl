source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins. M8 and M9 belong to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch "$m6_m7_cut_pitch $m6_m7_cut_pitch"

# SRAM GRID
# M5 straps cross the SRAMs' M4 supply pins and meet the core M6 straps.
lassign $m5_strap width spacing pitch offset
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Rails and straps that meet the die edge also come out as pins. Only the M7
# straps are kept as the block's supply pins.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          odb::dbBox_destroy $box
        }
      }
      if {[llength [$bpin getBoxes]] == 0} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# STRAPS AND PINS INSIDE THE OUTLINE
# The grid runs its straps and pins half a rail width past the die, over the
# abutted copy. They are cut back to the outline, and a via outside it stops
# the run.
set block [ord::get_db_block]
set die [$block getDieArea]
proc inside_die {box} {
  global die
  return [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
}
proc clip_to_die {box} {
  global die
  return [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
               [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
}
set clipped 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[inside_die $box]} continue
      if {[$box isVia]} {
        error "via [$box getViaName] of $net at [$box xMin] [$box yMin] lies past the outline"
      }
      odb::dbSBox_create $swire [$box getTechLayer] {*}[clip_to_die $box] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[inside_die $box]} continue
        odb::dbBox_create $bpin [$box getTechLayer] {*}[clip_to_die $box]
        odb::dbBox_destroy $box
        incr clipped
      }
    }
  }
}
puts "supply shapes cut back to the outline: $clipped"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $copy_lef

# The copies' views come from one session a corner, so each corner reads its own.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $cell_libs {
    read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
  }
  read_liberty -corner $corner $block_dir/views/${copy_master}_${process}.lib
}

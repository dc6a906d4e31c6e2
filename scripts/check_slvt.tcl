source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

# COUNT
# Every standard cell counts except fill, tap and decap cells, which
# carry no logic. Macros are not cells.
set limit_pct 35.0
set counted 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr counted
  if {[string match *_SL $name]} {
    incr slvt
  }
}

if {$counted == 0} {
  puts "FAIL no standard cells in $::env(CHECK_DEF)"
  exit 1
}
set share [expr {100.0 * $slvt / $counted}]
puts [format "%d SLVT cells of %d" $slvt $counted]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share <= $limit_pct} {
  puts [format "PASS SLVT share %.2f%% is within %.0f%%" $share $limit_pct]
} else {
  puts [format "FAIL SLVT share %.2f%% exceeds %.0f%%" $share $limit_pct]
  exit 1
}

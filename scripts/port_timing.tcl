source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)

# LIBRARIES AND NETLIST
if {$kind eq "flat"} {
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
} else {
  read_liberty $::env(CHECK_VIEW)
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# CONSTRAINTS
# Both runs read the block's SDC without its driving cells, as the views
# were written, and without its derates. A derate on the view would scale
# whole arcs, clock and data alike, where the flat run derates each part.
set handle [open $sdc_file]
set lines [split [read $handle] \n]
close $handle
set lines [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}]
set port_sdc [file rootname $::env(CHECK_TABLE)].sdc
set copy [open $port_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $port_sdc
set_propagated_clock [all_clocks]
if {$kind eq "flat"} {
  read_spef $::env(CHECK_SPEF)
}

# WORST SLACK OF EVERY PORT AND EDGE
# Rise and fall at the port are two arcs of the view, so each is compared.
set table [open $::env(CHECK_TABLE) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  foreach delay {max min} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_$side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set slack none
      foreach path $paths {
        set slack [format %.2f [get_property $path slack]]
      }
      puts $table "$name $delay $edge $slack"
    }
  }
}
close $table

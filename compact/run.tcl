# Runs the script named in FLOW_SCRIPT with the derivative's settings read
# right after 1.1's, each time a script sources them. 1.1's flow files stay
# as they are, so that the earlier releases rebuild unchanged.
rename source source_file

proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  set overlay [dict create \
    flow/settings.tcl compact/settings.tcl \
    flow/column_settings.tcl compact/column_settings.tcl]
  set file [lindex $args end]
  if {[dict exists $overlay $file]} {
    uplevel 1 [list source_file [dict get $overlay $file]]
  }
  return $result
}

source_file $::env(FLOW_SCRIPT)

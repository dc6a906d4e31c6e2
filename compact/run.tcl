# Runs the script named in FLOW_SCRIPT with the derivative's settings
# (FLOW_OVERLAY, COLUMN_FLOW_OVERLAY) read right after 1.1's, each time a
# script sources them. 1.1's flow files stay as they are, so that the
# earlier releases rebuild unchanged.
rename source source_file

proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  set overlay [dict create \
    flow/settings.tcl $::env(FLOW_OVERLAY) \
    flow/column_settings.tcl $::env(COLUMN_FLOW_OVERLAY)]
  set file [lindex $args end]
  if {[dict exists $overlay $file] && [dict get $overlay $file] ne ""} {
    uplevel 1 [list source_file [dict get $overlay $file]]
  }
  return $result
}

source_file $::env(FLOW_SCRIPT)

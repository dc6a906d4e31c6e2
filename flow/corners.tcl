# Setup is repaired at SS and hold at FF, so both corners are loaded. The
# macros have a typical view only and stand in both.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
  }
}

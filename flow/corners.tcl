# ============================================================================
# corners.tcl: timing views of the slow and fast corners
# ============================================================================

# The kit has a second, newer FF view of the RVT simple cells. Sign-off
# reads the older one, so the layout does too.
set fast_libs [concat [lsearch -all -inline -not [kit_libs FF] *_250407.lib.gz] $macro_libs]

# The memories have a typical view only, which serves both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# ============================================================================
# pdn.tcl: power grid
# ============================================================================

source flow/settings.tcl
set stage pdn
file mkdir $build/$stage
set_thread_count $threads

read_db $build/tapcell/$design.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

proc connect {first second} {
  global cut_pitch
  set pair [list $first $second]
  if {[dict exists $cut_pitch $pair]} {
    add_pdn_connect -layers $pair -cut_pitch [dict get $cut_pitch $pair]
  } else {
    add_pdn_connect -layers $pair
  }
}

# ---- Core grid ---------------------------------------------------------------

define_pdn_grid -name core -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $core_straps {
  add_pdn_stripe -layer $layer -width $width -pitch $pitch -offset $offset
}
connect M1 M2
connect M2 M5
connect M5 M6
connect M6 M7
connect M7 M8
connect M8 M9

# ---- Macro grids -------------------------------------------------------------

# Straps across each macro's M4 supply pins, stacked up to the M8 mesh over
# the macro. Joined only to the core's M6 straps at its side, a macro drew
# all its current through two thin straps.
# The grid's halo is half the rows' so that core straps still reach the
# rails next to each macro.
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -halo [expr {$halo / 2}] -grid_over_boundary
foreach {layer width pitch offset} $macro_straps {
  add_pdn_stripe -layer $layer -width $width -pitch $pitch -offset $offset
}
connect M4 M5
connect M5 M6
connect M6 M7
connect M7 M8

pdngen

# ---- Checks ------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/$stage/$net.errors
}

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def

# ============================================================================
# tapcell.tcl: well taps
# ============================================================================

source flow/settings.tcl
set stage tapcell
file mkdir $build/$stage
set_thread_count $threads

read_db $build/scan/$design.odb

tapcell \
  -tapcell_master $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $halo \
  -halo_width_y   $halo

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def

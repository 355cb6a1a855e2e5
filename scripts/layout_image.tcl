# ============================================================================
# layout_image.tcl: picture of the final layout
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# At this size the wiring hides the cells, so this copy of the layout keeps
# the wires of the clock tree alone
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getWire] ne "NULL" && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# About 500 pixels across the die, without fill cells
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
save_image -resolution [expr {$width / 500}] -display_option {{Instances/Physical/Fill cell} false} $::env(LAYOUT_IMAGE)

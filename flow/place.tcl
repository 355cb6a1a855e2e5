# ============================================================================
# place.tcl: global placement, scan stitching, repair and legalization
# ============================================================================

source flow/settings.tcl
set stage place
file mkdir $build/$stage
set_thread_count $threads

# The layout tool's commands behind the flow's own procs
if {![info exists ::env(LAYOUT_HOOK)]} {
  error "LAYOUT_HOOK names no file of layout procs"
}
source $::env(LAYOUT_HOOK)
layout_effort

read_db $build/pdn/$design.odb
source flow/libraries.tcl
read_sdc constraints/$design.sdc
source $platform/setRC.tcl

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Global placement --------------------------------------------------------

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

buffer_ports
global_placement -timing_driven -incremental -density $place_density

# ---- Repair ------------------------------------------------------------------

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design

# The late paths after placement run through fan-out trees of 30 loads and
# weak complex gates, which sizing, flavour swaps and rebuffering mend
repair_timing -setup

# ---- Legalization ------------------------------------------------------------

detailed_placement
check_placement -verbose

# ---- Reports -----------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/$stage/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/$stage/hold.rpt
report_worst_slack -max > $build/$stage/summary.rpt
report_wns >> $build/$stage/summary.rpt
report_tns >> $build/$stage/summary.rpt
report_design_area >> $build/$stage/summary.rpt

# Flavour mix, against the limit of 32 % SLVT
set flavour_count [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] whole flavour]} {
    dict incr flavour_count $flavour
  }
}
set total  [tcl::mathop::+ {*}[dict values $flavour_count]]
set report [open $build/$stage/summary.rpt a]
dict for {flavour count} $flavour_count {
  puts $report [format "cells %-3s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage/electrical.rpt

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def
write_verilog -remove_cells $tap_cell $build/$stage/$design.v

# Equivalence compares the functional ports only: a copy without scan outputs
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells $tap_cell $build/$stage/$design.functional.v

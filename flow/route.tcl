# ============================================================================
# route.tcl: global route, repair on routes, antennas and detailed route
# ============================================================================

source flow/settings.tcl
source flow/reports.tcl
set stage route
file mkdir $build/$stage
set_thread_count $threads
set started [clock seconds]

# The layout tool's commands behind the flow's own procs
if {![info exists ::env(LAYOUT_HOOK)]} {
  error "LAYOUT_HOOK names no file of layout procs"
}
source $::env(LAYOUT_HOOK)
layout_effort

read_db $build/cts/$design.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_dont_use $layout_dont_use

# M8 and M9 carry the power mesh alone
set_routing_layers -signal $signal_layers -clock $clock_layers

# Long bus wires keep to their planned pair from the first global route on,
# and the repairs pass the pair on to the nets behind new buffers
source flow/bus_layers.tcl

# ---- Global route ------------------------------------------------------------

# The router writes a congestion report only where it finds congestion
file delete $build/$stage/congestion.rpt $build/$stage/congestion_repaired.rpt
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/$stage/congestion.rpt

# ---- Repair on global routes -------------------------------------------------

# Port budgets follow the mean clock arrival on the routes
estimate_parasitics -global_routing
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup
hold_endpoints $build/$stage/hold_before.tsv
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_hold $hold_margin_route
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
detailed_placement
global_route -end_incremental -congestion_report_file $build/$stage/congestion_repaired.rpt

estimate_parasitics -global_routing
stage_reports $build/$stage
hold_endpoints $build/$stage/hold_after.tsv 80
hold_buffer_classes $build/$stage/hold_classes.rpt

# ---- Antennas ----------------------------------------------------------------

set antenna_nets [check_antennas -report_file $build/$stage/antenna_global.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

# ---- Detailed route ----------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc           $build/$stage/drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer

# ---- Repair on extracted routes ---------------------------------------------

# Where the settings ask for it, setup and hold are repaired on the
# extracted routes, each round routed and extracted again with the final
# stage's rules
if {$routed_repair_rounds > 0} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
  repair_routed $routed_repair_rounds $hold_margin_final [list -output_drc $build/$stage/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
  stage_reports $build/$stage
}

check_antennas -report_file $build/$stage/antenna.rpt

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def

set violations 0
set file [open $build/$stage/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file

set report [open $build/$stage/summary.rpt a]
puts $report "router violations $violations"
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

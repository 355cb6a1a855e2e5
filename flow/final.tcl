# ============================================================================
# final.tcl: fill, extraction, sign-off views and final timing
# ============================================================================

source flow/settings.tcl
source flow/reports.tcl
set stage final
file mkdir $build/$stage
set_thread_count $threads
set started [clock seconds]

read_db $build/route/$design.odb
source flow/corners.tcl

# ---- Fill --------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break the spacing
# to wires on M1
set fill_cells [lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
filler_placement [concat {*}$fill_cells]
global_connect
check_placement -verbose

# ---- Views -------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches
write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def
write_verilog -remove_cells [list $tap_cell {*}[concat {*}$fill_cells]] $build/$stage/$design.v

# ---- Extraction --------------------------------------------------------------

# The LEF gives M8 and M9 no resistance: these are the extraction rules'
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage/$design.spef
read_spef -corner slow $build/$stage/$design.spef
read_spef -corner fast $build/$stage/$design.spef

# Read after the parasitics, so that port budgets count from the mean clock
# arrival on the extracted wires, as in sign-off
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# ---- Reports -----------------------------------------------------------------

stage_reports $build/$stage
hold_endpoints $build/$stage/hold_endpoints.tsv 80

set block  [ord::get_db_block]
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
set report [open $build/$stage/summary.rpt a]
puts $report [format "signal wire length %.0f um" [expr {double($length) / [$block getDbUnitsPerMicron]}]]
close $report

set report [open $build/$stage/summary.rpt a]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

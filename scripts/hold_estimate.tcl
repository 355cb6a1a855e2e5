# ============================================================================
# hold_estimate.tcl: fast-corner hold slack with placement's wire estimate
# ============================================================================

source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads

read_db $::env(CHECK_DATABASE)
source flow/corners.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

hold_endpoints $::env(CHECK_REPORT) 80

# ============================================================================
# check_handoff_sdc.tcl: hand-off constraints in a bare timing session
# ============================================================================

# Reads the hand-off netlist, parasitics and constraints of one corner with
# the kit's Liberty alone, as a parent's timing session would, and writes
# the same figures as the layout session.

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set views  $::env(CHECK_VIEWS)

if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs [concat [lsearch -all -inline -not [kit_libs FF] *_250407.lib.gz] $macro_libs]
} else {
  error "check_handoff_sdc: unknown corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}

read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef
read_sdc $::env(CHECK_SDC)

set timing_file $::env(CHECK_TIMING)
close [open $timing_file w]
source scripts/port_timing.tcl

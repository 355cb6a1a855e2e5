# ============================================================================
# synth.tcl: gatesyn script for the tbu block
# ============================================================================

# Words: output folder, constraints, then the sources in order

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count $threads

# ---- Libraries ---------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

set_dont_use $dont_use

# ---- Register rules ----------------------------------------------------------

# Registers pair with the RTL by name and store its value, never the
# complement, so that equivalence and the RTL sign-off check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- Design ------------------------------------------------------------------

read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Every instantiated clock gate stays, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

synthesize -stages $out_dir/stages

# ---- Results -----------------------------------------------------------------

report_results             > $out_dir/results.rpt
report_cell_usage          > $out_dir/cells.rpt
report_estimate            > $out_dir/estimate.rpt
write_register_record        $out_dir/registers.tsv
write_netlist                $out_dir/$design.v

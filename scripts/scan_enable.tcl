# ============================================================================
# scan_enable.tcl: timing of scan_en in the shift mode
# ============================================================================

# Reads a routed netlist and its parasitics at one corner (SCAN_CORNER =
# slow or fast) with the kit's Liberty, under the shift mode of the
# constraints, where scan_en is free. Writes the worst setup and hold slack
# from scan_en, the number of pins that it reaches, and the worst paths,
# to SCAN_REPORT.

source flow/settings.tcl

foreach name {SCAN_CORNER SCAN_LAYOUT SCAN_REPORT} {
  if {![info exists ::env($name)]} {
    error "scan_enable: $name is not set"
  }
}
set corner $::env(SCAN_CORNER)
set layout $::env(SCAN_LAYOUT)

if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs [concat [lsearch -all -inline -not [kit_libs FF] *_250407.lib.gz] $macro_libs]
} else {
  error "scan_enable: unknown corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}

read_verilog $layout/$design.v
link_design $design
read_spef $layout/$design.spef
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# Every endpoint that scan_en reaches, with its worst slack
set source [get_ports scan_en]
set report [open $::env(SCAN_REPORT) w]
foreach {kind check} {max setup min hold} {
  set paths [find_timing_paths -from $source -path_delay $kind -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} {
    close $report
    error "scan_enable: no $check path from scan_en"
  }
  set worst [get_property [lindex $paths 0] slack]
  puts $report [format "%-6s %-5s %6d endpoints, worst slack %9.1f ps at %s" $corner $check [llength $paths] \
    $worst [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
close $report

report_checks -from $source -path_delay max -format full_clock_expanded -digits 1
report_checks -from $source -path_delay min -format full_clock_expanded -digits 1

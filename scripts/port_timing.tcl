# ============================================================================
# port_timing.tcl: worst slack at the ports of each interface
# ============================================================================

# Sourced into a constrained session, in the layout tool or in OpenSTA,
# with timing_file set. Rows are appended as figure, value and endpoint.

# OpenSTA runs the body of with_output_to_variable in its own frame, so the
# command is built whole beforehand
proc worst_path {side args} {
  set command [list report_checks -path_delay $side -format end -digits 3 {*}$args]
  with_output_to_variable text $command
  if {[regexp {\n(\S+) \([^)]*\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $text -> endpoint slack]} {
    return [list $slack $endpoint]
  }
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  error "port_timing: cannot read the report for $args:\n$text"
}

# ---- Ports by interface ------------------------------------------------------

set interface_ports {}
foreach port [get_ports *] {
  set name      [get_property $port full_name]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name eq "clk"} continue
  regsub {_.*} $name {} interface_name
  dict lappend interface_ports [list $interface_name [expr {$direction eq "input" ? "in" : "out"}]] $port
}

# ---- Slack -------------------------------------------------------------------

set rows {}
foreach {side check} {max setup min hold} {
  lappend rows [list slack/$check/all {*}[worst_path $side]]
  dict for {key ports} $interface_ports {
    lassign $key interface_name direction
    set from_or_to [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst [worst_path $side $from_or_to $ports]
    if {[llength $worst]} {
      lappend rows [list slack/$check/$interface_name/$direction {*}$worst]
    }
  }
}

# ---- Constraint coverage -----------------------------------------------------

# Unconstrained endpoints, ports without a delay, unclocked registers and
# loops each print a line here
with_output_to_variable setup_text {
  check_setup -verbose
}
set setup_lines [lsearch -all -inline -not -regexp [split $setup_text \n] {^\s*$}]
lappend rows [list check_setup/lines [llength $setup_lines]]

set file [open $timing_file a]
foreach row $rows {
  puts $file [join $row \t]
}
foreach line $setup_lines {
  puts $file "check_setup/text\t[string trim $line]"
}
close $file

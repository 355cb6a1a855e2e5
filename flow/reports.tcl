# ============================================================================
# reports.tcl: timing, clock and area reports of a layout stage
# ============================================================================

proc slack_of {path_delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -scenes $corner -format slack_only
  }
  if {[regexp {clk\s+(-?[\d.]+)} $text whole slack]} {
    return $slack
  }
  return "none"
}

# Clock arrival at each register, midway between its early and late
# arrival, as sign-off counts it. Memories and clock gates are left out.
proc clock_figures {corner} {
  global macro_masters
  set arrivals {}
  foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    with_output_to_variable text {
      report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text whole early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  list [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]
}

proc stage_reports {folder} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $folder/setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $folder/hold_fast.rpt
  report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $folder/hold_slow.rpt
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >  $folder/clock_$corner.rpt
    report_clock_skew    -scenes $corner -digits 1 >> $folder/clock_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

  set report [open $folder/summary.rpt w]
  puts $report [format "%-30s %10s %10s" "" slow fast]
  puts $report [format "%-30s %10s %10s" "worst setup slack (ps)" [slack_of max slow] [slack_of max fast]]
  puts $report [format "%-30s %10s %10s" "worst hold slack (ps)"  [slack_of min slow] [slack_of min fast]]
  set slow_clock [clock_figures slow]
  set fast_clock [clock_figures fast]
  puts $report [format "%-30s %10s %10s" "mean clock arrival (ps)"   [lindex $slow_clock 0] [lindex $fast_clock 0]]
  puts $report [format "%-30s %10s %10s" "latest clock arrival (ps)" [lindex $slow_clock 1] [lindex $fast_clock 1]]
  puts $report [format "%-30s %10s %10s" "register skew (ps)"        [lindex $slow_clock 2] [lindex $fast_clock 2]]
  close $report
  report_tns -max -digits 1 >> $folder/summary.rpt
  report_tns -min -digits 1 >> $folder/summary.rpt
  report_design_area        >> $folder/summary.rpt
}

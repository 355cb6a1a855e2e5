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

# ---- Hold repair by class -----------------------------------------------------

# Path classes for the hold repair's account: scan hops, port paths, memory
# paths and functional paths by the unit of their endpoint
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_bank)} $name whole unit]} {
    return $unit
  }
  return other
}

proc path_class {start end} {
  set start_inst [expr {[get_property $start is_port] ? "" : [$start instance]}]
  set end_inst   [expr {[get_property $end is_port] ? "" : [$end instance]}]
  if {$end_inst ne "" && [get_property $end lib_pin_name] eq "SI"} {
    return "scan hop"
  }
  if {$start_inst eq ""} {
    return "input port"
  }
  if {$end_inst eq ""} {
    return "output port"
  }
  global macro_masters
  if {[get_property $end_inst ref_name] in $macro_masters || [get_property $start_inst ref_name] in $macro_masters} {
    return "memory"
  }
  return "functional [unit_of [get_full_name $end_inst]]"
}

# Every fast-corner hold endpoint below a bound, with its class
proc hold_endpoints {file {bound 40}} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -slack_max $bound]
  set out [open $file w]
  puts $out "endpoint\tstartpoint\tclass\tslack"
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts $out [format "%s\t%s\t%s\t%.2f" [get_full_name $end] [get_full_name $start] [path_class $start $end] [get_property $path slack]]
  }
  close $out
}

# Hold buffers by the class of the worst fast-corner hold path through each
proc hold_buffer_classes {file} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set path [find_timing_paths -path_delay min -corner fast -through [get_pins [$inst getName]/A]]
    if {$path eq ""} {
      dict incr counts unconstrained
    } else {
      dict incr counts [path_class [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  set out [open $file w]
  set total 0
  foreach class [lsort [dict keys $counts]] {
    puts $out [format "%-28s %6d" $class [dict get $counts $class]]
    incr total [dict get $counts $class]
  }
  puts $out [format "%-28s %6d" total $total]
  close $out
}

# ============================================================================
# slack_classes.tcl: setup endpoints of a routed layout by class, at SS
# ============================================================================

# Reads CLASS_DATABASE and CLASS_PARASITICS with the slow corner alone, as
# sign-off does, under the functional mode of the constraints at the period
# that TBU_PERIOD_PS gives (1176 ps by default). Every endpoint whose worst
# setup slack lies below CLASS_BELOW ps (default 0) is counted in the class
# of its start and end unit: the first part of the register's name, such as
# u_miss or g_bank[2], or "port" for a port. CLASS_REPORT gets, per class,
# the count and the worst slack with its path, and the worst 20 paths in
# full.

source flow/settings.tcl

foreach name {CLASS_DATABASE CLASS_PARASITICS CLASS_REPORT} {
  if {![info exists ::env($name)]} {
    error "slack_classes: $name is not set"
  }
}
set below [expr {[info exists ::env(CLASS_BELOW)] ? $::env(CLASS_BELOW) : 0}]

read_db $::env(CLASS_DATABASE)
source flow/libraries.tcl
read_spef $::env(CLASS_PARASITICS)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# The unit of a pin: the first part of its instance's name, or "port"
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[sta::is_object $pin] && [sta::object_type $pin] eq "Port"} {
    return port
  }
  if {![string match */* $name]} {
    return port
  }
  set head [lindex [split $name .] 0]
  regsub {\$.*} $head {} head
  return $head
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$below - 0.001}] -sort_by_slack]

set classes [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set stop  [get_property $end endpoint]
  set class "[unit_of $start] -> [unit_of $stop]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack [get_full_name $start] [get_full_name $stop]]
  }
  dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "period %s ps, endpoints below %s ps: %d" [expr {[info exists ::env(TBU_PERIOD_PS)] ? $::env(TBU_PERIOD_PS) : 1176}] $below [llength $ends]]
puts $report ""
puts $report [format "%-34s %6s %9s  %s" class ends worst "worst path"]
foreach class [lsort -command {apply {{a b} {
    upvar classes classes
    expr {[lindex [dict get $classes $a] 1] < [lindex [dict get $classes $b] 1] ? -1 : 1}
  }}} [dict keys $classes]] {
  lassign [dict get $classes $class] count worst from to
  puts $report [format "%-34s %6d %9.1f  %s -> %s" $class $count $worst $from $to]
}
puts $report ""
close $report

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
}
set report [open $::env(CLASS_REPORT) a]
puts $report $paths
close $report
puts "slack_classes: [llength $ends] endpoints below $below ps in [dict size $classes] classes"

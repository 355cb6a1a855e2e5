# ============================================================================
# check_clock.tcl: clock insertion delay and skew of the routed design
# ============================================================================

source flow/settings.tcl

# ============================================================================
# Targets
# ============================================================================

set insertion_limit 350.0
set skew_limit      80.0

# A test may tighten the targets
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# ============================================================================
# Routed design
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
fconfigure $report -buffering line
proc say {line} {
  global report
  puts $line
  puts $report $line
}

foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_PARASITICS)] {
  say [format "%-40s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}
say ""

read_db $::env(CHECK_DATABASE)
source flow/corners.tcl
read_spef -corner slow $::env(CHECK_PARASITICS)
read_spef -corner fast $::env(CHECK_PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ============================================================================
# Clock pins
# ============================================================================

# ---- Registers and memories --------------------------------------------------

set register_pins {}
set registers     [dict create]
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {![get_property [$pin instance] is_memory]} {
    lappend register_pins $pin
    dict set registers [sta::sta_to_db_inst [$pin instance]] $pin
  }
}
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend memory_pins [sta::db_to_sta_pin $iterm]
    }
  }
}

# ---- Port registers ----------------------------------------------------------

# Registers that take data from an input port, or give it to an output port,
# through logic. Clock, scan and test ports are left out, because scan_en
# and the chains reach every flop. Clock gates and memories end the search
# but are not counted.
set test_ports {^(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

set port_registers [dict create]
set queue   {}
set reached [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
  if {[regexp $test_ports [$port getName]]} continue
  lappend queue [list [$port getIoType] [$port getNet]]
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] direction net
  if {[dict exists $reached $direction $net]} continue
  dict set reached $direction $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set ahead [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$ahead} continue
    if {[is_register $inst]} {
      if {[dict exists $registers $inst] && [[$iterm getMTerm] getName] ni {SE SI}} {
        dict set port_registers $inst 1
      }
      continue
    }
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward && [$next getNet] ne "NULL"} {
        lappend queue [list $direction [$next getNet]]
      }
    }
  }
}
set port_pins [lmap inst [dict keys $port_registers] { dict get $registers $inst }]

# ============================================================================
# Arrivals
# ============================================================================

# Each pin's arrival is taken midway between its early and late arrival, as
# sign-off takes it, so that the derates do not count as skew
proc arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text {
      report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text whole early late]} {
      error "check_clock: no rising clock arrival at [get_full_name $pin]"
    }
    lappend found [expr {($early + $late) / 2}]
  }
  return $found
}

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    say "pass  $message"
  } else {
    say "FAIL  $message"
    incr failures
  }
}

# ---- Figures by corner -------------------------------------------------------

# Port registers are among the registers and count once in every sink
set groups [list \
  registers         $register_pins \
  "port registers"  $port_pins \
  "memory pins"     $memory_pins]

set results {}
foreach {corner label} {slow SS fast FF} {
  say [format "%-4s  %-16s  %6s  %9s  %9s  %9s  %9s" $label Sinks Count "Earliest" "Mean" "Latest" "Skew"]
  set every {}
  foreach {group pins} $groups {
    set times [arrivals $pins $corner]
    if {$group ne "port registers"} {
      lappend every {*}$times
    }
    if {![llength $times]} {
      say [format "%-4s  %-16s  %6d" $label $group 0]
      continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "%-4s  %-16s  %6d  %6.1f ps  %6.1f ps  %6.1f ps  %6.1f ps" $label $group [llength $times] $low $mean $high [expr {$high - $low}]]
  }
  set low  [tcl::mathfunc::min {*}$every]
  set high [tcl::mathfunc::max {*}$every]
  set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  say [format "%-4s  %-16s  %6d  %6.1f ps  %6.1f ps  %6.1f ps  %6.1f ps" $label "every sink" [llength $every] $low $mean $high [expr {$high - $low}]]
  say ""
  lappend results $label $high [expr {$high - $low}]
}

# ---- Limits ------------------------------------------------------------------

foreach {label insertion skew} $results {
  check [expr {$insertion <= $insertion_limit}] [format "%s insertion delay %.1f ps, limit %.0f ps" $label $insertion $insertion_limit]
  check [expr {$skew <= $skew_limit}]           [format "%s skew %.1f ps, limit %.0f ps" $label $skew $skew_limit]
}
foreach {group pins} $groups {
  check [expr {[llength $pins] > 0}] "$group: [llength $pins] clock pins measured"
}

close $report
if {$failures} {
  puts "check_clock: $failures checks fail"
  exit 1
}
puts "check_clock: all checks pass"

# ============================================================================
# check_buses.tcl: long buses of the routed design against the plan
# ============================================================================

source flow/settings.tcl

# ============================================================================
# Rules
# ============================================================================

# The buses, their sources and destinations come from flow/settings.tcl; the
# planned figures from the plan's table

# Bus wires whose pins span at least the flow's haul length (half
# perimeter) are long-haul wires, of which this share must lie on the
# planned pair
set haul_length $bus_haul_length
set layer_share 0.90

# In-line repeaters may differ from the plan by 5 % of the width, and by
# two cells at least
set repeater_share 0.05
set repeater_least 2

# Signals stay on M1 to M7
set top_signal_layer M7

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

foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_PARASITICS) $::env(CHECK_PLAN)] {
  say [format "%-40s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}
say ""

read_db $::env(CHECK_DATABASE)
source flow/corners.tcl
read_spef -corner slow $::env(CHECK_PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

source scripts/bus_trace.tcl
set tech [[ord::get_db] getTech]

# ---- Wire layers -------------------------------------------------------------

# Length of a wire on each layer, in database units. A path, a junction or a
# short starts anew; a via keeps the point, so that the next segment starts
# there on the via's other layer.
set decoder [odb::dbWireDecoder]
proc layer_lengths {wire} {
  global decoder
  set lengths [dict create]
  set last    {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set last $point
    }
  }
  return $lengths
}

# ============================================================================
# Measurement
# ============================================================================

set measured [dict create]
foreach {bus source_pattern destination -} $buses {
  set started [clock milliseconds]

  lassign [trace_bus $source_pattern $destination] sources source_nets stations hits nets stations_found

  set width 0
  foreach net $nets {
    if {[dict exists $source_nets $net]} {
      incr width
    }
  }

  # The wires of the bus run from a source register or a station through
  # repeaters up to the first gate, register or port
  set in_bus [dict create {*}[concat {*}[lmap net $nets { list $net 1 }]]]
  set wires  {}
  foreach inst [concat $sources [dict keys $stations_found]] {
    foreach output [outputs $inst] {
      if {[dict exists $in_bus [$output getNet]]} {
        lappend wires [$output getNet]
      }
    }
  }
  set repeaters 0
  for {set index 0} {$index < [llength $wires]} {incr index} {
    foreach iterm [[lindex $wires $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $repeater_masters [[$inst getMaster] getName]]} continue
      foreach output [outputs $inst] {
        set next [$output getNet]
        if {[dict exists $in_bus $next] && $next ni $wires} {
          lappend wires $next
          incr repeaters
        }
      }
    }
  }

  # Layers and lengths of every wire, and the long-haul wires among them
  set layers  [dict create]
  set length  0
  set longest 0
  set haul    [dict create]
  foreach net $wires {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [layer_lengths $wire]
    dict for {layer step} $lengths {
      dict incr layers $layer $step
    }
    incr length [$wire getLength]
    set longest [expr {max($longest, [$wire getLength])}]
    if {[pin_span $net] >= $haul_length} {
      dict set haul $net $lengths
    }
  }
  set levels [lmap layer [dict keys $layers] { list [[$tech findLayer $layer] getRoutingLevel] $layer }]
  set used   [lmap level [lsort -integer -index 0 $levels] { lindex $level 1 }]

  # Repeaters in line on the haul: each is the only load of a long-haul
  # wire and drives the next one. Buffers that take part of the loads off a
  # wire for timing or fan-out are not counted.
  set haul_repeaters 0
  foreach net [dict keys $haul] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set inst [[lindex $loads 0] getInst]
    if {![dict exists $repeater_masters [[$inst getMaster] getName]]} continue
    foreach output [outputs $inst] {
      if {[dict exists $haul [$output getNet]]} {
        incr haul_repeaters
      }
    }
  }

  # Worst setup path at SS
  lassign [path_ends $sources $stations_found $hits] from to
  set slack    none
  set endpoint none
  if {[llength $from] && [llength $to]} {
    foreach path [find_timing_paths -path_delay max -from $from -to $to -scenes slow -sort_by_slack -group_path_count 1] {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack    $value
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
  }

  dict set measured $bus [dict create \
    sources [llength $sources] width $width stations $stations layers $used haul $haul \
    repeaters $haul_repeaters all_repeaters $repeaters slack $slack endpoint $endpoint \
    nets [llength $wires] sinks [llength $hits] haul_nets [dict size $haul] \
    length [expr {double($length) / $dbu}] longest [expr {double($longest) / $dbu}] \
    seconds [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# ---- Measured figures --------------------------------------------------------

# In the form of the plan's table. Slack is rounded down, so that a plan
# copied from it holds.
proc slack_text {slack} {
  if {$slack eq "none"} {
    return none
  }
  format "%+.1f ps" [expr {floor($slack * 10) / 10}]
}

# Long-haul wire of a bus on each layer, in um
proc haul_lengths {figures} {
  global dbu
  set sums [dict create]
  dict for {net lengths} [dict get $figures haul] {
    dict for {layer step} $lengths {
      dict set sums $layer [expr {[on_layer $sums $layer] + double($step) / $dbu}]
    }
  }
  return $sums
}

proc on_layer {sums layer} {
  expr {[dict exists $sums $layer] ? [dict get $sums $layer] : 0.0}
}

set rule "===========  =====  ========  =======================  =========  ==========="
say "Measured"
say ""
say $rule
say [format "%-11s  %-5s  %-8s  %-23s  %-9s  %s" Bus Width Stations Layers Repeaters "Slack at SS"]
say $rule
dict for {bus figures} $measured {
  dict with figures {
    say [format "%-11s  %-5s  %-8s  %-23s  %-9s  %s" $bus $width $stations [join $layers " "] $repeaters [slack_text $slack]]
  }
}
say $rule
say ""
say "Long-haul wire (pins $haul_length um or more apart) by layer"
say ""
set signal_levels {}
for {set level 1} {$level <= [[$tech findLayer $top_signal_layer] getRoutingLevel]} {incr level} {
  lappend signal_levels [[$tech findRoutingLayer $level] getName]
}
say [format "%-11s  %5s  %9s  %s" Bus Nets "Wire, um" [join [lmap layer $signal_levels { format %5s $layer }] "  "]]
dict for {bus figures} $measured {
  set sums  [haul_lengths $figures]
  set total [tcl::mathop::+ 0.0 {*}[dict values $sums]]
  set shares [lmap layer $signal_levels {
    format "%4.0f%%" [expr {$total > 0 ? 100 * [on_layer $sums $layer] / $total : 0}]
  }]
  say [format "%-11s  %5d  %9.0f  %s" $bus [dict get $figures haul_nets] $total [join $shares "  "]]
}
say ""
say [format "%-11s  %7s  %5s  %5s  %10s  %11s  %9s  %6s" Bus Sources Pins Nets "Wire, um" "Longest, um" Repeaters Time]
dict for {bus figures} $measured {
  dict with figures {
    say [format "%-11s  %7d  %5d  %5d  %10.0f  %11.1f  %9d  %5.1fs" $bus $sources $sinks $nets $length $longest \
      $all_repeaters $seconds]
  }
}
say ""
dict for {bus figures} $measured {
  say [format "%-11s  worst path ends at %s" $bus [dict get $figures endpoint]]
}
say ""

# ============================================================================
# Plan
# ============================================================================

# The table of the plan whose header holds Width and Stations. Columns are
# cut at the rules, and a row with an empty first column continues the one
# above it.
# The plan's bus tables are counted from 1: the first holds the 850 MHz
# layout, the second the 950 MHz grade's (CHECK_PLAN_TABLE)
proc plan_table {file {wanted 1}} {
  set lines [split [read [set channel [open $file]]] "\n"]
  close $channel
  set rules {}
  set seen  0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp {^=+( +=+)+ *$} [lindex $lines $index]]} {
      lappend rules $index
    }
  }
  foreach {top under bottom} $rules {
    if {$bottom eq ""} break
    set starts {}
    foreach match [regexp -all -inline -indices {=+} [lindex $lines $top]] {
      lappend starts [lindex $match 0]
    }
    set cut {}
    for {set index 0} {$index < [llength $starts]} {incr index} {
      set end [expr {$index + 1 < [llength $starts] ? [lindex $starts $index+1] - 1 : "end"}]
      lappend cut [list [lindex $starts $index] $end]
    }
    set header [lmap range $cut { string trim [string range [lindex $lines $top+1] {*}$range] }]
    if {"Width" ni $header || "Stations" ni $header || "Layers" ni $header || [incr seen] < $wanted} continue
    set rows {}
    for {set index [expr {$under + 1}]} {$index < $bottom} {incr index} {
      set cells [lmap range $cut { string trim [string range [lindex $lines $index] {*}$range] }]
      if {[lindex $cells 0] eq "" && [llength $rows]} {
        set last [lindex $rows end]
        set rows [lreplace $rows end end [lmap old $last new $cells { string trim "$old $new" }]]
      } elseif {[join $cells ""] ne ""} {
        lappend rows $cells
      }
    }
    return [list $header $rows]
  }
  error "check_buses: no bus table in $file"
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

set plan_table [expr {[info exists ::env(CHECK_PLAN_TABLE)] ? $::env(CHECK_PLAN_TABLE) : 1}]
lassign [plan_table $::env(CHECK_PLAN) $plan_table] header rows
foreach column {Width Stations Layers Repeaters Slack*} {
  if {[lsearch -glob $header $column] < 0} {
    error "check_buses: the plan's table has no column $column"
  }
}
set planned [dict create]
foreach row $rows {
  dict set planned [lindex $row 0] [dict create \
    width     [lindex $row [lsearch $header Width]] \
    stations  [lindex $row [lsearch $header Stations]] \
    layers    [lindex $row [lsearch $header Layers]] \
    repeaters [lindex $row [lsearch $header Repeaters]] \
    slack     [lindex $row [lsearch -glob $header Slack*]]]
}

# ---- Comparison --------------------------------------------------------------

foreach bus [dict keys $planned] {
  check [dict exists $measured $bus] "$bus: a bus of the design"
}

dict for {bus figures} $measured {
  if {![dict exists $planned $bus]} {
    check 0 "$bus: a row in the plan"
    continue
  }
  set plan [dict get $planned $bus]

  check [expr {[dict get $figures width] == [dict get $plan width]}] \
    "$bus: width [dict get $figures width], plan [dict get $plan width]"
  check [expr {[dict get $figures stations] eq [dict get $plan stations]}] \
    "$bus: stations [dict get $figures stations], plan [dict get $plan stations]"

  set pair  [dict get $plan layers]
  set sums  [haul_lengths $figures]
  set total [tcl::mathop::+ 0.0 {*}[dict values $sums]]
  set on    [tcl::mathop::+ 0.0 {*}[lmap layer $pair { on_layer $sums $layer }]]
  if {$total > 0} {
    check [expr {[llength $pair] == 2 && $on >= $layer_share * $total}] \
      [format "%s: %.1f %% of %.0f um long-haul wire on %s, plan %.0f %% at least" $bus [expr {100 * $on / $total}] \
        $total [join $pair " "] [expr {100 * $layer_share}]]
  } else {
    check 0 "$bus: no long-haul wire to hold to [join $pair " "]"
  }

  set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set above [lmap layer [dict get $figures layers] {
    expr {[[$tech findLayer $layer] getRoutingLevel] > $top ? $layer : [continue]}
  }]
  check [expr {[llength $above] == 0}] "$bus: layers [dict get $figures layers], none above $top_signal_layer"

  set repeaters [dict get $figures repeaters]
  set allowed   [expr {max($repeater_least, round($repeater_share * [dict get $figures width]))}]
  check [expr {[string is integer -strict [dict get $plan repeaters]] && \
               abs($repeaters - [dict get $plan repeaters]) <= $allowed}] \
    [format "%s: %d repeaters along the haul, plan %s within %d" $bus $repeaters [dict get $plan repeaters] $allowed]

  set slack      [dict get $figures slack]
  set plan_slack [lindex [dict get $plan slack] 0]
  check [expr {$slack ne "none" && [string is double -strict $plan_slack] && $slack >= $plan_slack && $slack >= 0}] \
    "$bus: worst slack at SS [slack_text $slack], plan [dict get $plan slack]"
}

close $report
if {$failures} {
  puts "check_buses: $failures checks fail"
  exit 1
}
puts "check_buses: all checks pass"

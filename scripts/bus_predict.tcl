# ============================================================================
# bus_predict.tcl: routed slack of each bus, foretold from placement
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# Worst placed paths of a bus, one an endpoint, whose terms are worked out
set path_count 10

# Floors lie this far under the prediction, in ps, for what the terms leave
# out (bus_plan.rst, section 5)
set tolerance 50.0

# The routing stage's own settings, so that a change there is followed
proc route_setting {pattern} {
  set channel [open flow/route.tcl]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text whole value]} {
    error "bus_predict: flow/route.tcl has no line that matches $pattern"
  }
  return $value
}
set layer_adjustment [route_setting {^set_global_routing_layer_adjustment \S+ (\S+)}]
set hold_margin      $hold_margin_route

set report [open $::env(PREDICT_REPORT) w]
fconfigure $report -buffering line
proc say {line} {
  global report
  puts $line
  puts $report $line
}

say [format "%-40s %s" $::env(PREDICT_DATABASE) \
  [clock format [file mtime $::env(PREDICT_DATABASE)] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
say ""

# ============================================================================
# Clock tree database
# ============================================================================

# As the tree stage leaves it: wires estimated from placement with the
# flow's average signal wire
read_db $::env(PREDICT_DATABASE)
source flow/corners.tcl
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

source scripts/bus_trace.tcl
set tech [[ord::get_db] getTech]

# ---- Paths -------------------------------------------------------------------

# Worst setup paths of a bus at SS. Each is kept as its start, its end and
# the pins of its bus stages: the wires from the source register through
# repeaters up to the first gate, register or port.
proc bus_paths {source_pattern destination} {
  global path_count repeater_masters haul_length
  lassign [trace_bus $source_pattern $destination] sources source_nets stations hits nets stations_found
  lassign [path_ends $sources $stations_found $hits] from to
  if {![llength $from] || ![llength $to]} {
    error "bus_predict: no path from source to destination"
  }
  set paths {}
  foreach path [find_timing_paths -path_delay max -from $from -to $to -scenes slow -sort_by_slack \
                  -group_path_count $path_count -endpoint_path_count 1] {
    set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]

    # Points alternate between drivers and loads, from the source's output
    set long {}
    for {set index 1} {$index < [llength $pins]} {incr index 2} {
      set load [lindex $pins $index]
      set net  [sta::sta_to_db_net [get_nets -of_objects [get_pins_or_ports $load]]]
      if {[pin_span $net] >= $haul_length} {
        lappend long [list [expr {$index > 1 ? [lindex $pins $index-2] : ""}] $load $net]
      }
      set pin [get_pins -quiet $load]
      if {![llength $pin] || ![dict exists $repeater_masters [get_property [get_property $pin instance] ref_name]]} break
    }
    lappend paths [dict create slack [get_property $path slack] \
      start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]] \
      pins [lrange $pins 0 $index] long $long]
  }
  return $paths
}

# Arrival of each pin of a kept path under the present parasitics
proc arrivals {path} {
  set through [get_pins_or_ports [lindex [dict get $path pins] end]]
  set found [find_timing_paths -path_delay max -from [get_pins [dict get $path start]] -through $through \
               -to [get_pins_or_ports [dict get $path end]] -scenes slow]
  set times [dict create]
  foreach point [get_property [lindex $found 0] points] {
    dict set times [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $times
}

proc get_pins_or_ports {name} {
  set pins [get_pins -quiet $name]
  expr {[llength $pins] ? $pins : [get_ports $name]}
}

# Delay of the long-haul bus stages of a path, each from the input of its
# driver to the load on the path. The source's own stage counts from its
# clock pin, whose arrival no signal wire moves, so it counts from zero here
# and only differences are meaningful.
proc haul_delay {path times} {
  set delay 0.0
  foreach stage [dict get $path long] {
    lassign $stage from to
    set start [expr {$from eq "" ? 0.0 : [dict get $times $from]}]
    set delay [expr {$delay + [dict get $times $to] - $start}]
  }
  return $delay
}

# Resistance in kohm and capacitance in fF per um of a routing layer, from
# the kit's values that setRC.tcl put on the technology
proc layer_rc {name} {
  global tech dbu
  set layer [$tech findLayer $name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  list [expr {[$layer getResistance] / $width / 1000}] \
       [expr {1000 * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]
}

# Signal wires estimated with a horizontal and a vertical RC
proc estimate_with {horizontal vertical} {
  lassign $horizontal h_resistance h_capacitance
  lassign $vertical v_resistance v_capacitance
  set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
  estimate_parasitics -placement
}

# ============================================================================
# Placed slack
# ============================================================================

set haul_length $bus_haul_length

set placed [dict create]
foreach {bus source_pattern destination pair} $buses {
  dict set placed $bus [dict get [lindex [bus_paths $source_pattern $destination] 0] slack]
}

# ============================================================================
# Routing stage up to the first global route
# ============================================================================

# The in-line repeaters from placement come out and the long bus nets take
# their pairs, as in the routing stage. Where that leaves a wire over the
# slew or load limits, the routing stage's repair buffers it again, and so
# does the repair here, on the average wire: the tree stage repaired every
# other net on that same estimate, so this one finds only these.
source $::env(LAYOUT_HOOK)
source flow/bus_layers.tcl
estimate_parasitics -placement
repair_design

set paths [dict create]
foreach {bus source_pattern destination pair} $buses {
  dict set paths $bus [bus_paths $source_pattern $destination]
}

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route

# ---- Detour and vias ---------------------------------------------------------

# Routed length, pin span, placement's estimated length and vias of every
# long-haul net of each bus. The estimate already follows a Steiner tree, so
# the detour that the terms apply is the routed length over the estimated
# one. A path from the driver to one load passes two via stacks, so each
# net counts twice its vias over its pins.
set channel [open $platform/setRC.tcl]
regexp {set_wire_rc -signal -resistance \S+ -capacitance (\S+)} [read $channel] whole average_capacitance
close $channel

proc estimated_length {net} {
  global average_capacitance
  with_output_to_variable text { report_net [get_nets [$net getName]] }
  if {![regexp {Wire capacitance: ([\d.]+)} $text whole capacitance]} {
    error "bus_predict: no wire capacitance for [$net getName]"
  }
  expr {$capacitance / $average_capacitance}
}

# The length of a global route counts one gcell more for each wire, so
# one is taken off for each load
set grid_x [[$block getGCellGrid] getGridX]
set gcell  [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]

set routes [file join [file dirname $::env(PREDICT_REPORT)] global_routes.txt]
set haul [dict create]
foreach {bus source_pattern destination pair} $buses {
  set long [lmap net [bus_nets $source_pattern] { expr {[pin_span $net] >= $haul_length ? $net : [continue]} }]
  report_wire_length -net [lmap net $long { get_nets [$net getName] }] -global_route -verbose -file $routes
  set channel [open $routes]
  set routed 0.0
  set stacked 0.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\S+: \S+ ([\d.]+) (\d+) (\d+)} $line whole length pins vias]} {
      set routed  [expr {$routed + $length - ($pins - 1) * $gcell}]
      set stacked [expr {$stacked + 2.0 * $vias / $pins}]
    }
  }
  close $channel
  set span      [tcl::mathop::+ 0.0 {*}[lmap net $long { pin_span $net }]]
  set estimated [tcl::mathop::+ 0.0 {*}[lmap net $long { estimated_length $net }]]
  dict set haul $bus [dict create nets [llength $long] span $span estimated $estimated routed $routed stacked $stacked]
}

# Mean resistance of the vias from M1 up to the upper layer of a pair, in kohm
proc via_resistance {pair} {
  global tech
  set top [[$tech findLayer [lindex [split $pair -] end]] getRoutingLevel]
  set sum 0.0
  for {set level 1} {$level < $top} {incr level} {
    set sum [expr {$sum + [[[$tech findRoutingLayer $level] getUpperLayer] getResistance]}]
  }
  expr {$sum / ($top - 1) / 1000}
}

# ============================================================================
# Wire terms
# ============================================================================

# Each term is the change in delay of the long-haul bus stages of a kept
# path, all other stages as placed. Every signal wire takes the RC under
# test, but only the bus stages are read.
proc haul_delays {} {
  global paths
  set delays [dict create]
  dict for {bus kept} $paths {
    dict set delays $bus [lmap path $kept { haul_delay $path [arrivals $path] }]
  }
  return $delays
}

set at_average [haul_delays]

# Pair RC, horizontal and vertical layer, as routed without detour
proc pair_rc {pair} {
  global tech
  foreach name [split $pair -] {
    set direction([[$tech findLayer $name] getDirection]) [layer_rc $name]
  }
  list $direction(HORIZONTAL) $direction(VERTICAL)
}

# An RC stretched by the detour, with the vias' resistance added per um
proc stretched {rc factor add} {
  lassign $rc resistance capacitance
  list [expr {$resistance * $factor + $add}] [expr {$capacitance * $factor}]
}

set terms [dict create]
foreach {bus source_pattern destination pair} $buses {
  lassign [pair_rc $pair] horizontal vertical
  set figures [dict get $haul $bus]
  set detour [expr {[dict get $figures estimated] > 0 ? [dict get $figures routed] / [dict get $figures estimated] : 1.0}]
  set via    [expr {[dict get $figures estimated] > 0 ? \
                    [via_resistance $pair] * [dict get $figures stacked] / [dict get $figures estimated] : 0.0}]
  dict set haul $bus detour $detour
  dict set haul $bus via $via

  estimate_with $horizontal $vertical
  set on_pair [dict get [haul_delays] $bus]

  estimate_with [stretched $horizontal $detour 0] [stretched $vertical $detour 0]
  set detoured [dict get [haul_delays] $bus]

  estimate_with [stretched $horizontal $detour $via] [stretched $vertical $detour $via]
  set with_vias [dict get [haul_delays] $bus]

  foreach average [dict get $at_average $bus] pair_delay $on_pair detour_delay $detoured via_delay $with_vias {
    dict lappend terms $bus [dict create \
      layers [expr {$average - $pair_delay}] detour [expr {$pair_delay - $detour_delay}] \
      vias [expr {$detour_delay - $via_delay}]]
  }
}

# ============================================================================
# Hold repair
# ============================================================================

# The routing stage pads hold on the global routes. A bus stage whose net
# reaches an end with less hold slack than the margin may get the padding
# ahead of its branches, and then the setup path carries it: the shortfall
# at its corner, scaled to SS by the delay of that hold path at both.
source $platform/setRC.tcl
estimate_parasitics -global_routing

proc hold_path {net scene} {
  lindex [find_timing_paths -path_delay min -through $net -scenes $scene] 0
}

proc data_delay {path} {
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

dict for {bus kept} $paths {
  set updated {}
  foreach path $kept term [dict get $terms $bus] {
    set hold 0.0
    set least none
    set pins [dict get $path pins]
    for {set index 1} {$index < [llength $pins]} {incr index 2} {
      set net [get_nets -of_objects [get_pins_or_ports [lindex $pins $index]]]
      set fast [hold_path $net fast]
      set slow [hold_path $net slow]
      foreach corner [list $fast $slow] {
        if {$corner eq ""} continue
        if {$least eq "none" || [get_property $corner slack] < $least} {
          set least [get_property $corner slack]
        }
        set short [expr {$hold_margin - [get_property $corner slack]}]
        if {$short > 0 && [data_delay $corner] > 0} {
          set scale [expr {$slow ne "" ? [data_delay $slow] / [data_delay $corner] : 1.0}]
          set hold  [expr {max($hold, $short * $scale)}]
        }
      }
    }
    dict set term hold [expr {-$hold}]
    dict set term hold_slack $least
    lappend updated $term
  }
  dict set terms $bus $updated
}

# ============================================================================
# Prediction
# ============================================================================

# Each kept path: its slack after the repeaters came out, plus its terms.
# The worst of them is the bus's prediction, and its terms are shown.
proc floor_of {slack} {
  global tolerance
  expr {max(0, 5 * int(floor(($slack - $tolerance) / 5.0)))}
}

set term_names {layers detour vias hold}
set predicted [dict create]
dict for {bus kept} $paths {
  set best {}
  foreach path $kept term [dict get $terms $bus] {
    set slack [expr {[dict get $path slack] + [tcl::mathop::+ {*}[lmap name $term_names { dict get $term $name }]]}]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack $path $term]
    }
  }
  lassign $best slack path term
  dict set predicted $bus [dict create slack $slack end [dict get $path end] hold_slack [dict get $term hold_slack] \
    repeaters [expr {[dict get $path slack] - [dict get $placed $bus]}] {*}$term]
}

# ---- Routed figures ----------------------------------------------------------

# The bus check's report of a routed layout, where one is given
set routed [dict create]
if {[info exists ::env(PREDICT_ROUTED)] && [file exists $::env(PREDICT_ROUTED)]} {
  set channel [open $::env(PREDICT_ROUTED)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+) +\d+ +\S+ +.* ([+-][\d.]+) ps$} $line whole bus slack] && [dict exists $placed $bus]} {
      dict set routed $bus $slack
    }
  }
  close $channel
}

# ---- Report ------------------------------------------------------------------

proc signed {value} {
  format "%+.1f" $value
}

say [format "Tolerance %.0f ps, hold margin %s ps, layer adjustment %s" $tolerance $hold_margin $layer_adjustment]
say ""
set rule "===========  ========  =========  ========  ========  ========  ========  =========  ========  ========  ========"
say $rule
say [format "%-11s  %8s  %9s  %8s  %8s  %8s  %8s  %9s  %8s  %8s  %8s" \
  Bus Placed Repeaters Layers Detour Vias Hold Predicted Floor Routed Error]
say $rule
foreach {bus source_pattern destination pair} $buses {
  set figures [dict get $predicted $bus]
  set routed_text none
  set error_text  none
  if {[dict exists $routed $bus]} {
    set routed_text [signed [dict get $routed $bus]]
    set error_text  [signed [expr {[dict get $routed $bus] - [dict get $figures slack]}]]
  }
  say [format "%-11s  %8s  %9s  %8s  %8s  %8s  %8s  %9s  %8s  %8s  %8s" $bus \
    [signed [dict get $placed $bus]] [signed [dict get $figures repeaters]] \
    {*}[lmap name $term_names { signed [dict get $figures $name] }] \
    [signed [dict get $figures slack]] [format "%+d" [floor_of [dict get $figures slack]]] $routed_text $error_text]
}
say $rule
say ""

say "Pairs and global routes of the long-haul nets"
say ""
say [format "%-11s  %-6s  %-21s  %-21s  %5s  %9s  %9s  %9s  %7s  %7s  %6s  %9s" Bus Pair \
  "Horizontal, ohm fF/um" "Vertical, ohm fF/um" Nets "Span, um" "Est., um" "GR, um" "GR/span" "GR/est." "Vias" "Via ohm/um"]
foreach {bus source_pattern destination pair} $buses {
  lassign [pair_rc $pair] horizontal vertical
  set figures [dict get $haul $bus]
  dict with figures {
    say [format "%-11s  %-6s  %8.1f %6.3f       %8.1f %6.3f       %5d  %9.0f  %9.0f  %9.0f  %7.3f  %7.3f  %6.1f  %9.2f" \
      $bus $pair [expr {1000 * [lindex $horizontal 0]}] [lindex $horizontal 1] \
      [expr {1000 * [lindex $vertical 0]}] [lindex $vertical 1] $nets $span $estimated $routed \
      [expr {$span > 0 ? $routed / $span : 0}] $detour [expr {$nets > 0 ? $stacked / $nets : 0}] [expr {1000 * $via}]]
  }
}
say ""
foreach {bus source_pattern destination pair} $buses {
  set least [dict get $predicted $bus hold_slack]
  if {$least ne "none"} {
    set least [format "%+.1f ps" $least]
  }
  say [format "%-11s  predicted path ends at %s, least hold slack on its bus nets %s" $bus \
    [dict get $predicted $bus end] $least]
}
close $report

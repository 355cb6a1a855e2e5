# ============================================================================
# bus_shortfall.tcl: predicted and routed bus paths, term by term
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

foreach name {SHORTFALL_BUSES SHORTFALL_TREE SHORTFALL_FINAL SHORTFALL_PARASITICS SHORTFALL_PREDICTED
              SHORTFALL_ROUTED SHORTFALL_REPORT LAYOUT_HOOK} {
  if {![info exists ::env($name)]} {
    error "bus_shortfall: $name is not set"
  }
}

# Tolerances, ps
set predicted_tolerance 0.1
set routed_tolerance    0.1
set sum_tolerance       0.05

set report [open $::env(SHORTFALL_REPORT) w]
fconfigure $report -buffering line
proc say {line} {
  global report
  puts $line
  puts $report $line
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

foreach file [list $::env(SHORTFALL_TREE) $::env(SHORTFALL_FINAL) $::env(SHORTFALL_PARASITICS) \
                $::env(SHORTFALL_PREDICTED) $::env(SHORTFALL_ROUTED)] {
  say [format "%-48s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}
say ""

# Report dates
foreach {file databases} [list $::env(SHORTFALL_PREDICTED) [list $::env(SHORTFALL_TREE)] \
                            $::env(SHORTFALL_ROUTED) [list $::env(SHORTFALL_FINAL) $::env(SHORTFALL_PARASITICS)]] {
  foreach database $databases {
    check [expr {[file mtime $file] >= [file mtime $database]}] "$file written after $database"
  }
}
say ""

# ============================================================================
# Reports
# ============================================================================

proc report_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# ---- Prediction --------------------------------------------------------------

set prediction [dict create]
foreach line [report_lines $::env(SHORTFALL_PREDICTED)] {
  set fields [regexp -all -inline {\S+} $line]
  set bus [lindex $fields 0]
  if {[llength $fields] == 11 && [string is double -strict [lindex $fields 7]]} {
    dict set prediction $bus slack [lindex $fields 7]
    dict set prediction $bus hold  [lindex $fields 6]
  } elseif {[llength $fields] == 14 && [regexp {^M\d+-M\d+$} [lindex $fields 1]]} {
    dict set prediction $bus detour [lindex $fields 11]
    dict set prediction $bus via    [expr {[lindex $fields 13] / 1000.0}]
  } elseif {[regexp {^(\S+) +predicted path ends at (\S+),} $line whole bus end]} {
    dict set prediction $bus end $end
  }
}

# ---- Bus check -----------------------------------------------------------------

set measured [dict create]
foreach line [report_lines $::env(SHORTFALL_ROUTED)] {
  if {[regexp {^(\S+) +\d+ +\S+ +.* ([+-][\d.]+) ps$} $line whole bus slack]} {
    dict set measured $bus slack $slack
  } elseif {[regexp {^(\S+) +worst path ends at (\S+)$} $line whole bus end]} {
    dict set measured $bus end $end
  }
}

# ---- Ends traced -------------------------------------------------------------

set bus_settings [dict create]
foreach {bus source_pattern destination pair} $buses {
  dict set bus_settings $bus [list $source_pattern $destination $pair]
}

# Both reports' ends, and those that SHORTFALL_ENDPOINTS adds as pairs of
# bus and pin
set extra [expr {[info exists ::env(SHORTFALL_ENDPOINTS)] ? $::env(SHORTFALL_ENDPOINTS) : {}}]
set traced [dict create]
foreach bus $::env(SHORTFALL_BUSES) {
  if {![dict exists $bus_settings $bus]} {
    error "bus_shortfall: flow/settings.tcl has no bus $bus"
  }
  foreach {figures name} [list $prediction prediction $measured "bus check"] {
    foreach key {slack end} {
      if {![dict exists $figures $bus $key]} {
        error "bus_shortfall: the $name report has no $key for $bus"
      }
    }
  }
  foreach key {detour via} {
    if {![dict exists $prediction $bus $key]} {
      error "bus_shortfall: the prediction report has no $key for $bus"
    }
  }
  set ends {}
  foreach pin [list [dict get $prediction $bus end] [dict get $measured $bus end]] {
    if {$pin ni $ends} {
      lappend ends $pin
    }
  }
  foreach {extra_bus pin} $extra {
    if {$extra_bus eq $bus && $pin ni $ends} {
      lappend ends $pin
    }
  }
  dict set traced $bus $ends
}

# ============================================================================
# Paths
# ============================================================================

proc get_pins_or_ports {name} {
  set pins [get_pins -quiet $name]
  expr {[llength $pins] ? $pins : [get_ports $name]}
}

proc db_name {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  [sta::sta_to_db_inst [get_property $pin instance]] getName
}

proc short_name {name} {
  string map {\\ {}} $name
}

proc signed {value} {
  format "%+.1f" $value
}

proc bus_sources {bus} {
  global bus_settings
  lassign [dict get $bus_settings $bus] source_pattern destination
  lassign [trace_bus $source_pattern $destination] sources - - hits - stations_found
  lindex [path_ends $sources $stations_found $hits] 0
}

# Worst setup path at SS
proc worst_path {from end {through {}}} {
  set thru {}
  foreach pin $through {
    lappend thru -through [get_pins_or_ports $pin]
  }
  set found [find_timing_paths -path_delay max -from $from {*}$thru -to [get_pins_or_ports $end] -scenes slow \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} {
    error "bus_shortfall: no path to $end from the start points given"
  }
  lindex $found 0
}

# Clocks, check and stages of a path, in ps. Points alternate between
# drivers and loads from the source's output, and a stage is a driver with
# its wire up to the next pin. The points begin at the output, so the
# launch clock is read at the register's clock pin.
proc path_figures {path} {
  global repeater_masters haul_length
  set points [get_property $path points]
  set start  [get_property $path startpoint]
  set clock_pins [lmap pin [get_pins -of_objects [get_property $start instance]] {
    expr {[get_property $pin is_register_clock] ? $pin : [continue]}
  }]
  if {[llength $clock_pins] != 1} {
    error "bus_shortfall: [get_full_name $start] has no single clock pin"
  }
  set launch     [get_property [lindex $clock_pins 0] arrival_max_rise]
  set clock_slew [get_property [lindex $clock_pins 0] slew_max_rise]
  set figures [dict create \
    slack    [get_property $path slack] \
    start    [get_full_name $start] \
    end      [get_full_name [get_property $path endpoint]] \
    launch   $launch \
    clock_slew $clock_slew \
    capture  [expr {1e12 * [$path target_clk_delay]}] \
    crpr     [expr {1e12 * [$path check_crpr]}] \
    setup    [expr {1e12 * [$path margin]}] \
    edge     [expr {1e12 * [$path target_clk_time]}] \
    required [expr {1e12 * [$path data_required_time]}]]
  dict set figures uncertainty [expr {[dict get $figures edge] + [dict get $figures capture] + [dict get $figures crpr] \
                                      - [dict get $figures setup] - [dict get $figures required]}]
  # Stages
  set stages {}
  set in_bus 1
  set before $launch
  for {set index 0} {$index + 1 < [llength $points]} {incr index 2} {
    set driver [get_property [lindex $points $index] pin]
    set load   [get_property [lindex $points $index+1] pin]
    set out    [get_property [lindex $points $index] arrival]
    set in     [get_property [lindex $points $index+1] arrival]
    set net    [get_nets -of_objects $load]
    set span   [pin_span [sta::sta_to_db_net $net]]
    lappend stages [dict create \
      instance [db_name $driver] master [get_property [get_property $driver instance] ref_name] \
      edge [string index [lindex [sta::Path_tag [lindex $points $index]] 2] 0] \
      driver [get_full_name $driver] load [get_full_name $load] load_instance [db_name $load] \
      cell [expr {$out - $before}] wire [expr {$in - $out}] \
      capacitance [expr {1e15 * [sta::Net_capacitance $net [sta::find_scene slow] max]}] \
      span $span kind [expr {!$in_bus ? "past" : $span >= $haul_length ? "haul" : "bus"}]]
    set before $in
    if {[get_property $load is_port] || \
        ![dict exists $repeater_masters [get_property [get_property $load instance] ref_name]]} {
      set in_bus 0
    }
  }
  if {[dict get [lindex $stages 0] cell] < 0} {
    error "bus_shortfall: the launch clock at [get_full_name $start] comes after its output"
  }
  dict set figures stages $stages
  return $figures
}

# Same pins, other parasitics or masters
proc timed_again {figures} {
  set pins {}
  foreach stage [dict get $figures stages] {
    lappend pins [dict get $stage driver] [dict get $stage load]
  }
  set start [get_property [get_pins [dict get $figures start]] instance]
  set again [path_figures [worst_path $start [dict get $figures end] [lrange $pins 1 end-1]]]
  foreach stage [dict get $figures stages] other [dict get $again stages] {
    if {[dict get $stage driver] ne [dict get $other driver]} {
      error "bus_shortfall: the path to [dict get $figures end] timed again leaves [dict get $stage driver]"
    }
  }
  return $again
}

proc stage_delay {stage} {
  expr {[dict get $stage cell] + [dict get $stage wire]}
}

# ============================================================================
# Masters of the clock tree database
# ============================================================================

# A session holds one database at a time. The routed paths are timed
# before the predicted ones, whose start they give.
read_db $::env(SHORTFALL_TREE)
set tree_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set tree_masters [$inst getName] [[$inst getMaster] getName]
}
ord::clear

# ============================================================================
# Final database with its parasitics
# ============================================================================

read_db $::env(SHORTFALL_FINAL)
source flow/corners.tcl
read_spef -corner slow $::env(SHORTFALL_PARASITICS)
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

source scripts/bus_trace.tcl
set haul_length $bus_haul_length

set final_masters [dict create]
foreach inst [$block getInsts] {
  dict set final_masters [$inst getName] [[$inst getMaster] getName]
}

# ---- Routed paths ------------------------------------------------------------

set routed_paths [dict create]
dict for {bus ends} $traced {
  set from [bus_sources $bus]
  foreach end $ends {
    dict set routed_paths $bus $end routed [path_figures [worst_path $from $end]]
  }
}

# ---- Resized cells set back --------------------------------------------------

proc set_masters {figures masters} {
  global block
  foreach stage [dict get $figures stages] {
    set name [dict get $stage instance]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [dict get $stage master]} continue
    set cell [lindex [get_lib_cells */[dict get $masters $name]] 0]
    replace_cell [sta::db_inst_to_sta [$block findInst $name]] $cell
  }
}

# Timed with tree masters
proc as_tree {figures} {
  global tree_masters final_masters
  set_masters $figures $tree_masters
  set again [timed_again $figures]
  set_masters $again $final_masters
  return $again
}

dict for {bus ends} $traced {
  foreach end $ends {
    dict set routed_paths $bus $end as_tree [as_tree [dict get $routed_paths $bus $end routed]]
  }
}

# ---- Without coupling --------------------------------------------------------

read_spef -corner slow -coupling_reduction_factor 0 $::env(SHORTFALL_PARASITICS)

dict for {bus ends} $traced {
  foreach end $ends {
    set figures [dict get $routed_paths $bus $end as_tree]
    set alone   [as_tree [dict get $routed_paths $bus $end routed]]
    set stages {}
    foreach stage [dict get $figures stages] apart [dict get $alone stages] {
      dict set stage alone [stage_delay $apart]
      dict set stage alone_capacitance [dict get $apart capacitance]
      lappend stages $stage
    }
    dict set figures stages $stages
    dict set routed_paths $bus $end as_tree $figures
  }
}

ord::clear

# ============================================================================
# Clock tree database, as the prediction times it
# ============================================================================

read_db $::env(SHORTFALL_TREE)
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
set haul_length $bus_haul_length

# Repeater removal and repair
source $::env(LAYOUT_HOOK)
source flow/bus_layers.tcl
estimate_parasitics -placement
repair_design

# ---- Average wire ------------------------------------------------------------

# Worst and same-start paths
set predicted_paths [dict create]
dict for {bus ends} $traced {
  set from [bus_sources $bus]
  foreach end $ends {
    set worst [path_figures [worst_path $from $end]]
    set start [dict get $routed_paths $bus $end routed start]
    if {[dict get $worst start] ne $start} {
      set same [path_figures [worst_path [get_property [get_pins $start] instance] $end]]
    } else {
      set same $worst
    }
    dict set predicted_paths $bus $end [dict create worst $worst same $same]
  }
}

# ---- Pair with detour and vias -----------------------------------------------

# Layer RC, kohm and fF per um
proc layer_rc {name} {
  global tech dbu
  set layer [$tech findLayer $name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  list [expr {[$layer getResistance] / $width / 1000}] \
       [expr {1000 * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]
}

# Long-haul bus stages take their delay on the pair, the others keep the
# average wire's. The prediction times the source's stage from time zero,
# so the pair's shift of the launch clock counts in that stage.
proc on_pair {average} {
  set paired [timed_again $average]
  set first [lindex [dict get $paired stages] 0]
  dict set first cell [expr {[dict get $first cell] + [dict get $paired launch] - [dict get $average launch]}]
  set paired_stages [lreplace [dict get $paired stages] 0 0 $first]
  set stages {}
  set gain 0.0
  foreach stage [dict get $average stages] other $paired_stages {
    dict set stage estimate average
    if {[dict get $stage kind] eq "haul"} {
      set gain [expr {$gain + [stage_delay $stage] - [stage_delay $other]}]
      dict set other kind haul
      dict set other estimate pair
      set stage $other
    }
    lappend stages $stage
  }
  dict set average stages $stages
  dict set average average_slack [dict get $average slack]
  dict set average slack [expr {[dict get $average slack] + $gain}]
  return $average
}

# Stretched pair RC
dict for {bus ends} $traced {
  foreach name [split [lindex [dict get $bus_settings $bus] 2] -] {
    set rc([[$tech findLayer $name] getDirection]) [layer_rc $name]
  }
  set detour [dict get $prediction $bus detour]
  set via    [dict get $prediction $bus via]
  lassign $rc(HORIZONTAL) h_resistance h_capacitance
  lassign $rc(VERTICAL)   v_resistance v_capacitance
  set_wire_rc -signal \
    -h_resistance [expr {$h_resistance * $detour + $via}] -h_capacitance [expr {$h_capacitance * $detour}] \
    -v_resistance [expr {$v_resistance * $detour + $via}] -v_capacitance [expr {$v_capacitance * $detour}]
  estimate_parasitics -placement
  foreach end $ends {
    foreach which {worst same} {
      dict set predicted_paths $bus $end $which [on_pair [dict get $predicted_paths $bus $end $which]]
    }
  }
}

# ============================================================================
# Terms
# ============================================================================

set term_names {
  launch        "Launch clock"
  capture       "Capture clock and pessimism removal"
  check         "Setup time and uncertainty"
  resized       "Cells resized"
  added         "Cells added or removed"
  other         "Cells of another path"
  haul          "Long-haul bus stages"
  haul_alone    "  wire without neighbours"
  haul_coupling "  coupling to neighbours"
  bus           "Other bus stages"
  bus_alone     "  wire without neighbours"
  bus_coupling  "  coupling to neighbours"
  past          "Stages past the first gate"
  past_alone    "  wire without neighbours"
  past_coupling "  coupling to neighbours"
}
set summed {launch capture check resized added other haul bus past}

# Repair cells between the same cells on both paths stand for one another:
# each repair put a buffer of its own there
proc corresponding {predicted as_tree} {
  global tree_masters
  set pairs [dict create]
  set old [dict get $predicted stages]
  set new [dict get $as_tree stages]
  for {set index 1} {$index < [llength $new]} {incr index} {
    set stage [lindex $new $index]
    if {[dict exists $tree_masters [dict get $stage instance]]} continue
    for {set other 1} {$other < [llength $old]} {incr other} {
      set match [lindex $old $other]
      if {![dict exists $tree_masters [dict get $match instance]] && \
          [dict get [lindex $new $index-1] instance] eq [dict get [lindex $old $other-1] instance] && \
          [dict get $stage load_instance] eq [dict get $match load_instance]} {
        dict set pairs [dict get $stage instance] [dict get $match instance]
      }
    }
  }
  return $pairs
}

proc add {name value} {
  upvar terms terms
  dict set terms $name [expr {[dict get $terms $name] + $value}]
}

# Changes of slack from the predicted to the routed path of one start,
# negative where time was lost. Resizing is what setting the cells back
# to their tree masters gives; the rest goes stage by stage on the path so
# set back. A stage that both paths have with the same load counts, driver
# and wire together, in the term of its kind on the predicted path. Where
# the driver or the load is on one path only, the stage counts as added or
# removed if that cell is a repair cell, which the tree database lacks, and
# else as another path. A repair cell of one name on both paths was added
# by each repair on its own.
proc path_terms {predicted routed as_tree} {
  global term_names tree_masters final_masters
  set terms [dict create]
  foreach {name label} $term_names {
    dict set terms $name 0.0
  }
  set pairs [corresponding $predicted $as_tree]
  add resized [expr {[dict get $routed slack] - [dict get $as_tree slack]}]
  add launch  [expr {[dict get $predicted launch] - [dict get $as_tree launch]}]
  add capture [expr {[dict get $as_tree capture] + [dict get $as_tree crpr] \
                     - [dict get $predicted capture] - [dict get $predicted crpr]}]
  add check   [expr {[dict get $predicted setup] + [dict get $predicted uncertainty] \
                     - [dict get $as_tree setup] - [dict get $as_tree uncertainty]}]

  set before [dict create]
  foreach stage [dict get $predicted stages] {
    dict set before [dict get $stage instance] $stage
  }
  set kept [dict create]
  foreach stage [dict get $as_tree stages] {
    set name  [dict get $stage instance]
    set delay [stage_delay $stage]
    set kind  [expr {[dict exists $tree_masters $name] ? "other" : "added"}]
    if {[dict exists $pairs $name]} {
      set name [dict get $pairs $name]
    } elseif {![dict exists $before $name] || ![dict exists $tree_masters $name]} {
      add $kind [expr {-$delay}]
      continue
    }
    dict set kept $name 1
    set old [dict get $before $name]
    set change [expr {[stage_delay $old] - $delay}]
    set load [dict get $stage load_instance]
    if {[dict exists $pairs $load]} {
      set load [dict get $pairs $load]
    }
    if {$load ne [dict get $old load_instance]} {
      set repair [expr {![dict exists $tree_masters $load] || ![dict exists $tree_masters [dict get $old load_instance]]}]
      add [expr {$repair ? "added" : "other"}] $change
    } elseif {[dict get $old master] ne [dict get $stage master]} {
      add resized $change
    } else {
      set kind [dict get $old kind]
      add $kind $change
      add ${kind}_alone    [expr {[stage_delay $old] - [dict get $stage alone]}]
      add ${kind}_coupling [expr {[dict get $stage alone] - $delay}]
    }
  }
  foreach stage [dict get $predicted stages] {
    set name [dict get $stage instance]
    if {[dict exists $kept $name]} continue
    set kind [expr {[dict exists $tree_masters $name] && [dict exists $final_masters $name] ? "other" : "added"}]
    add $kind [stage_delay $stage]
  }
  return $terms
}

# ============================================================================
# Report
# ============================================================================

# Stages with tree masters
proc stage_table {figures {as_tree {}} {pairs {}}} {
  global tree_masters
  say "  from [short_name [dict get $figures start]], slack [signed [dict get $figures slack]]"
  say [format "  launch %.1f (slew %.1f), capture %.1f, pessimism %.1f, setup %.1f, uncertainty %.1f, data path %.1f ps" \
    [dict get $figures launch] [dict get $figures clock_slew] [dict get $figures capture] [dict get $figures crpr] \
    [dict get $figures setup] [dict get $figures uncertainty] \
    [tcl::mathop::+ 0.0 {*}[lmap stage [dict get $figures stages] { stage_delay $stage }]]]
  if {$as_tree eq ""} {
    say [format "  %5s  %-24s %7s %7s %7s %7s  %-5s %-8s %-22s %s" Stage Master "Cell" "Wire" "Load" "Span" \
      Kind Estimate "Tree master" Driver]
  } else {
    say [format "  %5s  %-24s %7s %7s %7s %7s  %-5s %-22s %7s %7s %7s  %s" Stage Master "Cell" "Wire" "Load" "Span" \
      Kind "Tree master" "As tree" "Alone" "Alone C" Driver]
  }
  set index 0
  foreach stage [dict get $figures stages] {
    set name [dict get $stage instance]
    if {[dict exists $pairs $name]} {
      set tree "new = [dict get $pairs $name]"
    } elseif {![dict exists $tree_masters $name]} {
      set tree new
    } elseif {[dict get $tree_masters $name] eq [dict get $stage master]} {
      set tree same
    } else {
      set tree [dict get $tree_masters $name]
    }
    set line [format "  %5d  %-22s %s %7.1f %7.1f %7.2f %7.1f  %-5s" $index [dict get $stage master] [dict get $stage edge] \
      [dict get $stage cell] [dict get $stage wire] [dict get $stage capacitance] [dict get $stage span] \
      [dict get $stage kind]]
    if {$as_tree eq ""} {
      append line [format " %-8s %-22s" [dict get $stage estimate] $tree]
    } else {
      set back [lindex [dict get $as_tree stages] $index]
      append line [format " %-22s %7.1f %7.1f %7.2f " $tree [stage_delay $back] [dict get $back alone] \
        [dict get $back alone_capacitance]]
    }
    say "$line [short_name [dict get $stage driver]]"
    incr index
  }
}

say "Predicted: clock tree database after the routing stage's repeater removal and repair, average wire,"
say "long-haul bus stages on the pair with the detour and vias of the prediction. Routed: final database"
say "with its parasitics. Load and span in fF and um; Kind haul, bus or past the first gate; As tree is"
say "a stage's delay with resized cells set back to their tree master, Alone the same without coupling."
say ""

dict for {bus ends} $traced {
  set predicted_end   [dict get $prediction $bus end]
  set routed_end      [dict get $measured $bus end]
  set worst_predicted [dict get $predicted_paths $bus $predicted_end worst slack]
  set worst_routed    [dict get $routed_paths $bus $routed_end routed slack]
  set shortfall       [expr {$worst_routed - $worst_predicted}]

  say [string repeat = 100]
  say "$bus bus: predicted [signed $worst_predicted] at [short_name $predicted_end]"
  say "[string repeat { } [string length $bus]]      routed   [signed $worst_routed] at [short_name $routed_end]"
  say [string repeat = 100]
  say ""

  set columns [dict create]
  foreach end $ends {
    set worst  [dict get $predicted_paths $bus $end worst]
    set same   [dict get $predicted_paths $bus $end same]
    set routed [dict get $routed_paths $bus $end routed]
    set back   [dict get $routed_paths $bus $end as_tree]
    say "---- [short_name $end]"
    say ""
    say "Predicted worst path ([signed [dict get $worst average_slack]] on the average wire alone)"
    stage_table $worst
    say ""
    if {$same ne $worst} {
      say "Predicted path from the routed path's start ([signed [dict get $same average_slack]] on the average wire alone)"
      stage_table $same
      say ""
    }
    say "Routed worst path"
    stage_table $routed $back [corresponding $same $back]
    say ""
    set terms [path_terms $same $routed $back]
    dict set terms start [expr {[dict get $same slack] - [dict get $worst slack]}]
    dict set terms change [expr {[dict get $routed slack] - [dict get $worst slack]}]
    dict set terms sum [tcl::mathop::+ [dict get $terms start] {*}[lmap name $summed { dict get $terms $name }]]
    dict set columns $end $terms
  }

  # ---- Terms of the bus ------------------------------------------------------

  # Each column follows one end; its last rows move to the worst ends of the
  # two reports, so that every column adds up to the bus's shortfall
  say "Terms of the $bus bus, ps"
  say ""
  set header [format "  %-40s" Term]
  set number 0
  foreach end $ends {
    set label [expr {$end eq $predicted_end ? "Predicted end" : $end eq $routed_end ? "Routed end" : "End [incr number]"}]
    if {$end eq $predicted_end && $end eq $routed_end} {
      set label "Both ends"
    }
    say "  $label: [short_name $end]"
    append header [format " %14s" $label]
  }
  say ""
  say $header
  foreach {name label} [concat $term_names {start "Routed path's start, as predicted"}] {
    set line [format "  %-40s" $label]
    foreach end $ends {
      append line [format " %14s" [signed [dict get $columns $end $name]]]
    }
    say $line
  }
  set rows [list \
    "Routed less predicted at the end" {change} \
    "Worst ends of the reports"       {moved} \
    "Shortfall of the bus"            {whole}]
  foreach {label key} $rows {
    set line [format "  %-40s" $label]
    foreach end $ends {
      set change [dict get $columns $end change]
      set value [dict get [dict create change $change moved [expr {$shortfall - $change}] whole $shortfall] $key]
      append line [format " %14s" [signed $value]]
    }
    say $line
  }
  say ""

  # ---- Checks ------------------------------------------------------------------

  set reported [expr {[dict get $prediction $bus slack] - [dict get $prediction $bus hold]}]
  check [expr {abs($worst_predicted - $reported) <= $predicted_tolerance}] \
    [format "%s: rebuilt prediction %s at %s, report %s with hold term %s" $bus [signed $worst_predicted] \
      [short_name $predicted_end] [signed [dict get $prediction $bus slack]] [signed [dict get $prediction $bus hold]]]
  check [expr {abs(floor($worst_routed * 10) / 10 - [dict get $measured $bus slack]) <= $routed_tolerance}] \
    [format "%s: routed slack %s at %s, bus check %s" $bus [signed $worst_routed] [short_name $routed_end] \
      [signed [dict get $measured $bus slack]]]
  foreach end $ends {
    set terms [dict get $columns $end]
    check [expr {abs([dict get $terms change] - [dict get $terms sum]) <= $sum_tolerance}] \
      [format "%s: terms at %s add up to %s, change of slack %s" $bus [short_name $end] \
        [signed [dict get $terms sum]] [signed [dict get $terms change]]]
  }
  say ""
}

close $report
if {$failures} {
  puts "bus_shortfall: $failures checks fail"
  exit 1
}
puts "bus_shortfall: all checks pass"

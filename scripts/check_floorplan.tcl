# ============================================================================
# check_floorplan.tcl: floorplan and scan targets of a placed design
# ============================================================================

# Reads the DEFs that CHECK_FLOORPLAN_DEF (after the floorplan stage) and
# CHECK_PLACED_DEF name

source flow/settings.tcl

# ============================================================================
# Targets
# ============================================================================

set target_utilization 0.52
set target_aspect      1.6
set least_halo         2.0
set least_channel      14.0
set scan_chains        16
set top_signal_layer   M7
set macro_orients      {R0 MY}
set target_sides {
  desc_*  left
  out_*   right
  axi_*   right
  ptw_*   top
  pri_*   top
  clk     bottom
  rst_n   bottom
  scan_*  bottom
}

# Interfaces in pin order, each bus from bit 0: south to north on the west
# and east edges, west to east on the north edge
set interfaces {
  descriptor left  {desc_valid desc_ready desc_data}
  output     right {out_valid out_ready out_data}
  axi_read   right {axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize
                    axi_arburst axi_arcache axi_arprot}
  axi_data   right {axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast}
  walk_req   top   {ptw_req_valid ptw_req_ready ptw_req_data}
  walk_rsp   top   {ptw_rsp_valid ptw_rsp_ready ptw_rsp_data}
  page_req   top   {pri_valid pri_ready pri_data}
}
set least_pin_gap 1.0

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# ============================================================================
# Settings
# ============================================================================

proc level {layer} {
  global tech
  [$tech findLayer $layer] getRoutingLevel
}

check [expr {abs($utilization - $target_utilization) < 1e-6}] "settings: utilization $utilization"
check [expr {abs($aspect - $target_aspect) < 1e-6}]           "settings: aspect ratio $aspect"
check [expr {$halo >= $least_halo}]                           "settings: macro halo $halo um"
check [expr {$channel >= $least_channel}]                     "settings: macro channel $channel um"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set tech [[ord::get_db] getTech]
set top  [level $top_signal_layer]
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  check [expr {[level [lindex [split $range -] 1]] <= $top}] "settings: $name layers $range"
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  check [expr {[level $layer] <= $top}] "settings: pin layer $layer"
}

# ============================================================================
# Floorplan stage
# ============================================================================

read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc area {box} {
  global dbu
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization_found [expr {$used / [area $core]}]
check [expr {abs($utilization_found - $target_utilization) < 0.01}] \
  [format "floorplan: utilization %.1f %%" [expr {100 * $utilization_found}]]
set aspect_found [expr {double([$core xMax] - [$core xMin]) / ([$core yMax] - [$core yMin])}]
check [expr {abs($aspect_found - $target_aspect) < 0.01}] [format "floorplan: aspect ratio %.3f" $aspect_found]

# ============================================================================
# Placed design
# ============================================================================

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set slack [expr {round(0.1 * $dbu)}]

# ---- Macros ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name  [$inst getName]
  set box   [$inst getBBox]
  set north [expr {abs([$box yMax] - [$core yMax]) <= $slack}]
  set south [expr {abs([$box yMin] - [$core yMin]) <= $slack}]
  check [expr {[$inst getOrient] in $macro_orients}] "orientation: $name [$inst getOrient]"
  check [expr {$north || $south}] "row: $name on the [expr {$north ? "north" : $south ? "south" : "no"}] core edge"

  # The pins lie on the west edge of the master, so on the east edge under MY
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set room  [expr {[$inst getOrient] eq "MY" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$inst getOrient] eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
    } elseif {[$inst getOrient] ne "MY" && [$other_box xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
    }
  }
  check [expr {$room >= round($least_channel * $dbu)}] \
    [format "pins: %s face a channel of %.2f um" $name [expr {double($room) / $dbu}]]
}

# ---- Channels ----------------------------------------------------------------

# Side by side in a row, two macros stand either a channel apart or so close
# that their halos block the gap
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    set nearest 1
    foreach third $macros {
      set third_box [$third getBBox]
      if {[$third_box xMin] >= [$box xMax] && [$third_box xMin] < [$other_box xMin] &&
          [$third_box yMin] < [$box yMax] && [$third_box yMax] > [$box yMin]} {
        set nearest 0
      }
    }
    if {!$nearest} continue
    set ok [expr {$gap >= round($least_channel * $dbu) || $gap <= round(2 * $least_halo * $dbu)}]
    check $ok [format "channel: %.2f um between %s and %s" [expr {double($gap) / $dbu}] [$inst getName] [$other getName]]
  }
}

# ---- Keep-outs ---------------------------------------------------------------

set margin  [expr {round($least_halo * $dbu)}]
set intrude 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $margin && [$box xMax] > [$keep xMin] - $margin &&
        [$box yMin] < [$keep yMax] + $margin && [$box yMax] > [$keep yMin] - $margin} {
      if {$intrude < 5} {
        puts "      [$inst getName] within the halo of [$macro getName]"
      }
      incr intrude
    }
  }
}
check [expr {$intrude == 0}] "halos: $intrude cells within $least_halo um of a macro"

# ---- Pins --------------------------------------------------------------------

proc side {port} {
  global die
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

set misplaced 0
set high      0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern edge} $target_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set found [side $port]
  if {$found ne $expected} {
    puts "      $name on the $found edge, not $expected"
    incr misplaced
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top} {
        incr high
      }
    }
  }
}
check [expr {$misplaced == 0}] "pin sides: $misplaced ports on another edge"

# ---- Pin order -----------------------------------------------------------------

proc pin_position {port edge} {
  set box [[lindex [$port getBPins] 0] getBBox]
  expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}
}

proc interface_ports {signals} {
  global block
  set ports {}
  foreach signal $signals {
    set port [$block findBTerm $signal]
    if {$port ne "NULL"} {
      lappend ports $port
      continue
    }
    for {set bit 0} {[set port [$block findBTerm $signal\[$bit\]]] ne "NULL"} {incr bit} {
      lappend ports $port
    }
    if {$bit == 0} {
      puts "      no port $signal"
    }
  }
  return $ports
}

# Every interface in plan order on its edge, no other pin between its ends
set spans {}
foreach {name edge signals} $interfaces {
  set ports    [interface_ports $signals]
  set previous ""
  set swapped  0
  set away     0
  foreach port $ports {
    if {[side $port] ne $edge} {
      incr away
      continue
    }
    set position [pin_position $port $edge]
    if {$previous ne "" && $position <= $previous} {
      if {$swapped < 3} {
        puts "      [$port getName] at [expr {double($position) / $dbu}] um, not after the pin before it"
      }
      incr swapped
    }
    set previous $position
  }
  set positions [lsort -real [lmap port $ports { pin_position $port $edge }]]
  set first [lindex $positions 0]
  set last  [lindex $positions end]
  set strangers 0
  foreach port [$block getBTerms] {
    if {$port in $ports || [side $port] ne $edge} continue
    set position [pin_position $port $edge]
    if {$position >= $first && $position <= $last} {
      incr strangers
    }
  }
  check [expr {$away == 0 && $swapped == 0 && $strangers == 0 && [llength $ports] > 0}] \
    [format "pin order: %s, %d pins on the %s edge from %.3f to %.3f um; %d elsewhere, %d out of order, %d others between" \
      $name [llength $ports] $edge [expr {double($first) / $dbu}] [expr {double($last) / $dbu}] $away $swapped $strangers]
  dict set spans $name [list $edge $first $last]
}

# Groups of one edge stand apart from the next group along it
dict for {name span} $spans {
  lassign $span edge first last
  set next ""
  dict for {other other_span} $spans {
    lassign $other_span other_edge other_low
    if {$other_edge eq $edge && $other_low > $last && ($next eq "" || $other_low < [lindex $next 1])} {
      set next [list $other $other_low]
    }
  }
  if {$next ne ""} {
    set gap [expr {double([lindex $next 1] - $last) / $dbu}]
    check [expr {$gap >= $least_pin_gap}] [format "pin gap: %.3f um from %s to %s" $gap $name [lindex $next 0]]
  }
}

# Groups face the units they serve
proc macro_span {pattern} {
  global block
  set low  ""
  set high ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set low  [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  list $low $high
}

lassign [macro_span *walk_way*] walk_low walk_high
set walker_low  [lindex [dict get $spans walk_req] 1]
set walker_high [lindex [dict get $spans walk_rsp] 2]
check [expr {$walker_low >= $walk_low && $walker_high <= $walk_high}] \
  [format "pin plan: walker link from %.3f to %.3f um, over the walk cache from %.3f to %.3f um" \
    [expr {double($walker_low) / $dbu}] [expr {double($walker_high) / $dbu}] [expr {double($walk_low) / $dbu}] [expr {double($walk_high) / $dbu}]]

lassign [macro_span *u_queue*] queue_low queue_high
lassign [dict get $spans page_req] edge page_low page_high
check [expr {$page_low <= $queue_low && $page_high >= $queue_low}] \
  [format "pin plan: page requests from %.3f to %.3f um, across the queue's pin edge at %.3f um" \
    [expr {double($page_low) / $dbu}] [expr {double($page_high) / $dbu}] [expr {double($queue_low) / $dbu}]]

set output_high [lindex [dict get $spans output] 2]
set axi_low     [lindex [dict get $spans axi_read] 1]
check [expr {$output_high < $axi_low}] "pin plan: translated output south of the AXI port on the east edge"

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set middle    [expr {([$die xMin] + [$die xMax]) / 2.0}]
check [expr {abs($clock_x - $middle) <= $dbu}] [format "clock pin: %.2f um from the middle of the south edge" [expr {abs($clock_x - $middle) / $dbu}]]

# ---- Layers ------------------------------------------------------------------

# A placed layout has no wires; a routed one, such as an ECO's, is decoded
# path by path
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      incr high
    }
  }
}
check [expr {$high == 0}] "layers: $high signal shapes above $top_signal_layer"

# ---- Scan chains -------------------------------------------------------------

# From each scan input, through buffers and inverters, from scan input to
# scan output of flop after flop, up to the scan output port
proc follow {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend next [list flop $inst]
    } elseif {[$inst findITerm SI] eq "NULL"} {
      set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      set inputs  [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      if {[llength $outputs] == 1 && [llength $inputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend next [list net [[lindex $outputs 0] getNet]]
      }
    }
  }
  foreach port [$net getBTerms] {
    lappend next [list port $port]
  }
  return $next
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set chained  0
set complete 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "      scan_in\[$chain\] is missing or open"
    continue
  }
  # The last flop of a chain may also drive a functional output
  set length 0
  set ends   {}
  set queue  [list [list net [$port getNet]]]
  while {[llength $queue]} {
    set queue [lassign $queue step]
    lassign $step kind object
    switch $kind {
      net  { lappend queue {*}[follow $object] }
      flop {
        incr length
        set ends  {}
        set queue [list [list net [[$object findITerm QN] getNet]]]
      }
      port {
        if {[$object getName] ne "scan_in\[$chain\]"} {
          lappend ends [$object getName]
        }
      }
    }
  }
  if {"scan_out\[$chain\]" in $ends && $length > 0} {
    incr complete
  } else {
    puts "      chain $chain ends at '$ends' after $length flops"
  }
  incr chained $length
}
check [expr {$complete == $scan_chains}] "scan: $complete of $scan_chains chains from scan_in to scan_out"
check [expr {$chained == $scan_flops}]   "scan: $chained of $scan_flops scan flops in a chain"

if {$failures} {
  puts "check_floorplan: $failures checks fail"
  exit 1
}
puts "check_floorplan: all checks pass"

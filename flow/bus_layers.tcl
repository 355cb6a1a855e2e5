# ============================================================================
# bus_layers.tcl: long-haul layer pairs of the bus nets
# ============================================================================

if {[info procs route_net_layers] eq ""} {
  error "bus_layers: no layout hook defines route_net_layers"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Buffers and inverters, the latter marked
set repeater_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set repeater_masters [get_name $cell] [get_property $cell is_inverter]
  }
}

# Half perimeter of the pins of a net, in um
proc pin_span {net} {
  global dbu
  set xs {}
  set ys {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {double($width + $height) / $dbu}
}

# ---- Bus nets ----------------------------------------------------------------

# The nets of a bus run from its source registers through buffers and
# inverters
proc bus_nets {source_pattern} {
  global block repeater_masters
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || ![regexp $source_pattern [string map {\\ {}} [$inst getName]]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }

  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $repeater_masters [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict keys $seen
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ---- In-line repeaters from placement ----------------------------------------

# Placement buffers the bus wires on the average wire estimate, about 75 um
# apart, before their layers are known. The planned pair needs no repeater
# under its spacing, so every repeater that is the only load of a long bus
# wire and drives another one comes out here, an inverter together with the
# inverter that drives it, whatever the slack of its paths. The repairs on
# global routes then buffer what the pair needs. Keeping those on paths
# with less than 300 ps of slack left 33 in line on the miss bus after
# routing, against a plan of none.

set removed 0
set gone_nets [dict create]
foreach {bus source_pattern destination layers} $buses {
  foreach net [bus_nets $source_pattern] {
    if {[dict exists $gone_nets $net] || [pin_span $net] < $bus_haul_length} continue
    set loads [loads_of $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set repeater [[lindex $loads 0] getInst]
    set master   [[$repeater getMaster] getName]
    if {![dict exists $repeater_masters $master]} continue
    set after [output_net $repeater]
    if {$after eq "NULL" || [llength [$after getBTerms]] || [pin_span $after] < $bus_haul_length} continue

    # A buffer hands its loads to its input net, an inverter pair to the
    # input of the first inverter
    set cells [list $repeater]
    set nets  [list $after]
    set keep  $net
    if {[dict get $repeater_masters $master]} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set first [$driver getInst]
      set first_master [[$first getMaster] getName]
      if {![dict exists $repeater_masters $first_master] || ![dict get $repeater_masters $first_master]} continue
      set keep [[lindex [lmap iterm [$first getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
      if {$keep eq "NULL"} continue
      lappend cells $first
      lappend nets $net
    }
    foreach load [loads_of $after] {
      $load disconnect
      $load connect $keep
    }
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach gone $nets {
      dict set gone_nets $gone 1
      odb::dbNet_destroy $gone
    }
    incr removed [llength $cells]
  }
}
puts "bus_layers: $removed in-line repeaters from placement removed"

# ---- Layer pairs ---------------------------------------------------------------

# Bus nets that span the haul length take the bus's pair
foreach {bus source_pattern destination layers} $buses {
  set nets [bus_nets $source_pattern]
  set long {}
  foreach net $nets {
    if {[pin_span $net] >= $bus_haul_length} {
      lappend long $net
    }
  }
  if {![llength $long]} {
    error "bus_layers: $bus has no net of $bus_haul_length um or more"
  }
  route_net_layers $long $layers
  puts [format "bus_layers: %-11s %4d of %4d nets on %s" $bus [llength $long] [llength $nets] $layers]
}

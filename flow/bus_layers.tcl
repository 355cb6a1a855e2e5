# ============================================================================
# bus_layers.tcl: long-haul layer pairs of the bus nets
# ============================================================================

source tools/layout_hooks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set repeater_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set repeater_masters [get_name $cell] 1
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
# inverters. Those that span the haul length take the bus's pair.
foreach {bus source_pattern destination layers} $buses {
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

  set long {}
  foreach net [dict keys $seen] {
    if {[pin_span $net] >= $bus_haul_length} {
      lappend long $net
    }
  }
  if {![llength $long]} {
    error "bus_layers: $bus has no net of $bus_haul_length um or more"
  }
  route_net_layers $long $layers
  puts [format "bus_layers: %-11s %4d of %4d nets on %s" $bus [llength $long] [dict size $seen] $layers]
}

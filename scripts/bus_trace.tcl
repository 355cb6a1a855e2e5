# ============================================================================
# bus_trace.tcl: sources, nets and destination pins of each bus
# ============================================================================

# Registers that a path may cross between source and destination
set max_stations 2

# Scan shift and test enables carry no bus data
set test_pins {SE SI}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Netlist -----------------------------------------------------------------

set repeater_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set repeater_masters [get_name $cell] 1
  }
}

proc name_of {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc data_inputs {inst} {
  global test_pins
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $test_pins ? $iterm : [continue]}
  }
}

proc inputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc outputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers $inst [name_of $inst]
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
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# ---- Tracing -----------------------------------------------------------------

# Forward from the source nets through logic, stage by stage. A stage ends
# at registers, and the destination is reached at the first stage that
# meets one of its pins. Returns the stage, the destination pins met and
# the stage of each net reached.
proc forward {source_nets destination} {
  global max_stations test_pins
  lassign $destination kind pattern
  set reached [dict create]
  set queue   {}
  foreach net $source_nets {
    dict set reached $net 0
    lappend queue $net
  }
  for {set stage 0} {$stage <= $max_stations} {incr stage} {
    set hits    {}
    set crossed {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [lindex $queue $index]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] in $test_pins} continue
          if {$kind eq "cells" && [regexp $pattern [name_of $inst]]} {
            lappend hits $iterm
          } else {
            dict set crossed $inst 1
          }
          continue
        }
        foreach output [outputs $inst] {
          set next [$output getNet]
          if {$next ne "NULL" && ![dict exists $reached $next]} {
            dict set reached $next $stage
            lappend queue $next
          }
        }
      }
      if {$kind eq "ports"} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [regexp $pattern [$bterm getName]]} {
            lappend hits $bterm
          }
        }
      }
    }
    if {[llength $hits]} {
      return [list $stage $hits $reached]
    }

    # Next stage behind the registers met
    set queue {}
    foreach inst [dict keys $crossed] {
      foreach output [outputs $inst] {
        set next [$output getNet]
        if {$next ne "NULL" && ![dict exists $reached $next]} {
          dict set reached $next [expr {$stage + 1}]
          lappend queue $next
        }
      }
    }
  }
  return [list none {} $reached]
}

# Back from the destination pins over the nets reached forward. The nets
# met form the bus, and registers are crossed only where stations were
# found.
proc backward {hits reached source_nets stations} {
  set bus   [dict create]
  set queue [lmap hit $hits { $hit getNet }]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $bus $net] || ![dict exists $reached $net]} continue
    dict set bus $net 1
    if {[dict exists $source_nets $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_register $inst]} {
        set before [inputs $inst]
      } elseif {$stations > 0} {
        set before [data_inputs $inst]
      } else {
        continue
      }
      foreach input $before {
        if {[$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  dict keys $bus
}

# ---- Bus ---------------------------------------------------------------------

# Source registers, their nets, the stations found, the destination pins met,
# the nets between and the registers crossed
proc trace_bus {source_pattern destination} {
  global registers
  set sources {}
  foreach {inst name} $registers {
    if {[regexp $source_pattern $name]} {
      lappend sources $inst
    }
  }
  set source_nets [dict create]
  foreach inst $sources {
    foreach output [outputs $inst] {
      if {[$output getNet] ne "NULL"} {
        dict set source_nets [$output getNet] 1
      }
    }
  }

  lassign [forward [dict keys $source_nets] $destination] stations hits reached
  set nets [backward $hits $reached $source_nets [expr {$stations eq "none" ? 0 : $stations}]]

  set stations_found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_register $inst] && ![dict exists $source_nets $net]} {
        dict set stations_found $inst 1
      }
    }
  }
  list $sources $source_nets $stations $hits $nets $stations_found
}

# Start and end points of the bus's setup paths, hop by hop where there are
# stations
proc path_ends {sources stations_found hits} {
  set from [lmap inst [concat $sources [dict keys $stations_found]] { sta::db_to_sta_inst $inst }]
  set to {}
  foreach hit $hits {
    if {[string match *dbBTerm* $hit]} {
      lappend to {*}[get_ports [$hit getName]]
    } else {
      lappend to [sta::db_to_sta_pin $hit]
    }
  }
  foreach inst [dict keys $stations_found] {
    foreach iterm [data_inputs $inst] {
      lappend to [sta::db_to_sta_pin $iterm]
    }
  }
  list $from $to
}

# ============================================================================
# eco.tcl: gate-level ECO on the routed final layout
# ============================================================================

source flow/settings.tcl
source flow/reports.tcl
set eco    $::env(ECO_NAME)
set folder $::env(ECO_FOLDER)
file mkdir $folder
set_thread_count $threads
set started [clock seconds]

# The layout tool's commands behind the flow's own procs
if {![info exists ::env(LAYOUT_HOOK)]} {
  error "LAYOUT_HOOK names no file of layout procs"
}
source $::env(LAYOUT_HOOK)

read_db $build/final/$design.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Edit procs
# ============================================================================

# Registers by their RTL name, which synthesis extends by a cell suffix and
# the database keeps with escaped brackets
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z]+_[A-Z]+_$} [$inst getName] whole name]} {
    dict lappend registers [string map {\\ {}} $name] $inst
  }
}

proc register {name} {
  set found [dict get [dict merge [dict create $name {}] $::registers] $name]
  if {[llength $found] != 1} {
    error "eco: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  if {[llength $drivers] != 1} {
    error "eco: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc port_driver {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  [driver_of [$bterm getNet]] getInst
}

# Touched nets lose their wires and are routed again; new cells are placed
# at the middle of the cells they join and then legalized
set eco_cells {}
set eco_nets  {}

proc touch {net} {
  if {[$net getName] ni $::eco_nets} {
    lappend ::eco_nets [$net getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}

proc new_cell {name master near} {
  set lib_cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $::block $lib_cell $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists"
  }
  set xs [lmap cell $near { lindex [[$cell getBBox] xCenter] }]
  set ys [lmap cell $near { lindex [[$cell getBBox] yCenter] }]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# ============================================================================
# Edits
# ============================================================================

remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Every start cell stays where it is and as it is
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# Cells and nets that a repair added count as touched
proc collect_new {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} continue
    if {[$inst getName] ni $::eco_cells} {
      lappend ::eco_cells [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}

# Wires of the touched nets go, and an incremental global route gives them
# new guides
proc reroute_touched {} {
  collect_new
  detailed_placement
  foreach name $::eco_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
}

# Repair may size and buffer only the new cells and the touched nets
proc repair_touched {commands} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells $::eco_cells]
  unset_dont_touch [get_nets [concat VDD VSS $::eco_nets]]
  global_route -start_incremental
  uplevel #0 $commands
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  reroute_touched
}

global_route -start_incremental
source eco/$eco/edits.tcl
reroute_touched

# ---- Repair on global routes -------------------------------------------------

estimate_parasitics -global_routing
repair_touched {
  repair_design
  repair_timing -setup
}

# ---- Detailed route ----------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
proc route {} {
  detailed_route \
    -output_drc           $::folder/drc.rpt \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer    $::top_layer
}
route

# ---- Hold on extracted parasitics --------------------------------------------

# The margin is that of the final stage's estimate against sign-off,
# 3.3 ps plus 2 ps, rounded up (doc/flow.rst, section 9)
set hold_margin_eco 6

proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::folder/$::design.spef
  read_spef -corner slow $::folder/$::design.spef
  read_spef -corner fast $::folder/$::design.spef
}

proc eco_slack {path_delay corner} {
  set pins [get_pins -of_objects [get_cells $::eco_cells] -filter "direction == output"]
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -through $pins -group_path_count 1]
  if {$paths eq ""} {
    return none
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

extract
set hold_before [eco_slack min fast]
if {$hold_before ne "none" && $hold_before < $hold_margin_eco} {
  repair_touched {
    unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
    repair_hold $hold_margin_eco
    set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
  }
  route
  extract
}

# ============================================================================
# Start cells held
# ============================================================================

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] location master status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  $inst setPlacementStatus $status
}

# ============================================================================
# Fill and views
# ============================================================================

set fill_cells [lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
filler_placement [concat {*}$fill_cells]
global_connect
check_placement -verbose

write_db $folder/$design.odb
write_def $folder/$design.def
write_verilog -remove_cells [list $tap_cell {*}[concat {*}$fill_cells]] $folder/$design.v

# Read again after the parasitics, so that port budgets count from the mean
# clock arrival on the extracted wires
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

stage_reports $folder

set report [open $folder/eco.rpt w]
puts $report [format "%-40s %s" "start cells moved" $moved]
puts $report [format "%-40s %s" "start cells resized" $resized]
puts $report [format "%-40s %s" "cells added" [llength $eco_cells]]
puts $report [format "%-40s %s" "nets touched" [llength $eco_nets]]
puts $report [format "%-40s %s" "new paths, worst setup slack SS (ps)" [eco_slack max slow]]
puts $report [format "%-40s %s" "new paths, worst hold slack FF (ps)" [eco_slack min fast]]
puts $report [format "%-40s %s" "new paths, worst hold slack SS (ps)" [eco_slack min slow]]
puts $report [format "%-40s %s" "new paths, hold FF before repair (ps)" $hold_before]
puts $report ""
foreach name [lsort -dictionary $eco_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "cell %-28s %-24s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort -dictionary $eco_nets] {
  puts $report "net  $name"
}
close $report
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells $eco_cells] -filter "direction == output"] \
  -group_path_count 5 -digits 1 > $folder/eco_setup.rpt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells $eco_cells] -filter "direction == output"] \
  -group_path_count 5 -digits 1 > $folder/eco_hold.rpt

set report [open $folder/summary.rpt a]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

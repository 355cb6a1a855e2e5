# ============================================================================
# cts.tcl: clock tree, timing repair at both corners and legalization
# ============================================================================

source flow/settings.tcl
source flow/reports.tcl
set stage cts
file mkdir $build/$stage
set_thread_count $threads
set started [clock seconds]

# The layout tool's commands behind the flow's own procs
if {![info exists ::env(LAYOUT_HOOK)]} {
  error "LAYOUT_HOOK names no file of layout procs"
}
source $::env(LAYOUT_HOOK)
layout_effort

read_db $build/place/$design.odb
source flow/corners.tcl
read_sdc constraints/$design.sdc
source $platform/setRC.tcl

set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]

# ---- Memory clock pins -------------------------------------------------------

# The tree builder would give the memories a tree of their own, clocked well
# before the registers. Their clock pins leave the net while the tree is
# built and are hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins held back"

# ---- Tree --------------------------------------------------------------------

# The platform's clock wire value is nearly three times the resistance of
# M5, on which the tree is routed
set_wire_rc -clock -layer M5

set clock_buffer BUFx12f_ASAP7_75t_L

clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L] \
  -max_skew $cts_max_skew {*}[useful_skew_options]

# ---- Memory clock pins back on the tree --------------------------------------

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net belongs to the ungated register tree when buffers alone lie between
# it and the clock port
proc ungated {net} {
  global root ungated_nets
  if {[info exists ungated_nets($net)]} {
    return $ungated_nets($net)
  }
  set result 0
  if {$net eq $root} {
    set result 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set result [ungated [[$driver findITerm A] getNet]]
      }
    }
  }
  set ungated_nets($net) $result
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net ne "NULL" && $net ne $root && [ungated $net]} {
    lappend leaves [list {*}[center $clock] [driver_of $net]]
  }
}
if {![llength $leaves]} {
  error "cts: no register hangs on a buffered, ungated clock net"
}

# Each memory gets a leaf buffer of its own, fed from the same net as the
# one that serves the nearest register. Its clock then arrives with the
# registers' and their leaf nets keep their load. The buffer is the tree's
# strongest, not a copy of that leaf: a memory's clock pins load it with
# about 50 fF, on which a BUFx4f gave 163 ps of slew and clocked the
# metadata macros 90 ps after the registers at SS.
set memories [dict create]
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
dict for {memory pins} $memories {
  lassign [center [lindex $pins 0]] x y
  set twin  ""
  set least 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y buffer
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$twin eq "" || $distance < $least} {
      set twin  $buffer
      set least $distance
    }
  }
  set source [[$twin findITerm A] getNet]
  for {set level 0} {$level < $memory_clock_lead && $source ne $root} {incr level} {
    set source [[[driver_of $source] findITerm A] getNet]
  }
  set name   [string map {\\ {} [ _ ] _ . _} [$memory getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_memory_$name]
  set net    [odb::dbNet_create $block clknet_memory_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  # Half a channel from the pin edge, under the core's straps: at the pin
  # itself the buffer drew its supply beside the memory's own and showed the
  # block's worst static drop, 3.1 % against the limit of 3 %
  set box    [$memory getBBox]
  set offset [expr {round($channel / 2 * [$block getDbUnitsPerMicron])}]
  set x      [expr {2 * $x > [$box xMin] + [$box xMax] ? $x + $offset : $x - $offset}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked beside %s, %.1f um away" [$memory getName] [$twin getName] [expr {double($least) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement

source flow/scan_order.tcl

# ---- Timing repair -----------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, which the
# constraints measure as they are read, so the wires are estimated first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

repair_design
repair_timing -setup
hold_endpoints $build/$stage/hold_before.tsv
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
repair_hold $hold_margin_cts
set_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

detailed_placement
check_placement -verbose

# ---- Reports -----------------------------------------------------------------

estimate_parasitics -placement
stage_reports $build/$stage
hold_endpoints $build/$stage/hold_after.tsv 80
hold_buffer_classes $build/$stage/hold_classes.rpt

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def

set report [open $build/$stage/summary.rpt a]
puts $report "run time [expr {[clock seconds] - $started}] s"
close $report

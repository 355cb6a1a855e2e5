# ============================================================================
# ir.tcl: static supply drop of the block at TT
# ============================================================================

source flow/settings.tcl

# The placed layout, or with IR_LAYOUT=final the routed one with its tree
set layout place
if {[info exists ::env(IR_LAYOUT)]} {
  set layout $::env(IR_LAYOUT)
}
set stage [expr {$layout eq "place" ? "ir" : "ir_$layout"}]

# IR_MACRO_SCALE scales the macros' estimates below, as for a faster clock;
# its results go to a folder of their own
set macro_scale 1
if {[info exists ::env(IR_MACRO_SCALE)]} {
  set macro_scale $::env(IR_MACRO_SCALE)
  append stage _scaled
}
file mkdir $build/$stage
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [kit_libs TT] $macro_libs] {
  read_liberty $lib
}
read_def $build/$layout/$design.def
if {$layout ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design.sdc
if {$layout ne "place"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which the solver refuses.
# These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---- Power -------------------------------------------------------------------

# Every data net switches in 20 % of the cycles; clock nets twice a cycle
set activity 0.2
set_power_activity -global -activity $activity -duty 0.5

# Macros draw the estimates of the specification, in place of their views
set macro_watts {
  fakeram_256x64     5.0e-3
  fakeregfile_64x64  3.0e-3
  fakeregfile_32x46  2.0e-3
}

with_output_to_variable power_report { report_power }
set file [open $build/$stage/power.rpt w]
puts $file $power_report
close $file
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report whole total_watts
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report whole view_watts
set cell_watts [expr {$total_watts - $view_watts}]

set block       [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [dict get $macro_watts $master]
    if {$macro_scale != 1} {
      set watts [expr {$watts * $macro_scale}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }
}

# ---- Sources -----------------------------------------------------------------

# Feed points from the sign-off configuration, each a square of the strap
# width, so that the estimate sees the same bumps as sign-off
set supply_volts 0.70
set drop_limit   3.0
foreach {layer width pitch offset} $core_straps {
  if {$layer eq "M9"} {
    set strap_width $width
  }
}

proc read_sources {path} {
  set file   [open $path]
  set net    ""
  set points [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\w+) = \[} $line whole name]} {
      set net $name
    } elseif {$net ne "" && [regexp {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line whole layer x y]} {
      dict lappend points $net [list $x $y]
    }
  }
  close $file
  return $points
}

set sources [read_sources signoff/tbu_sources.toml]

# ---- Drop --------------------------------------------------------------------

# Fill and tap cells have no signal pin and draw nothing
set passive [dict create]
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signals 1
      break
    }
  }
  if {!$signals} {
    dict set passive [$inst getName] 1
  }
}

set report [open $build/$stage/$design.rpt w]
puts $report [format "%-26s %s" "corner" "TT, [format %.2f $supply_volts] V"]
puts $report [format "%-26s %.2f toggles a cycle" "data activity" $activity]
puts $report [format "%-26s %.1f mW" "cell power" [expr {1e3 * $cell_watts}]]
puts $report [format "%-26s %.1f mW" "macro power" [expr {1e3 * $macro_total}]]

foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set vsrc [open $build/$stage/$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $vsrc [format "%s, %s, %g, %g" {*}$point $strap_width $volts]
  }
  close $vsrc

  analyze_power_grid -net $net \
    -vsrc         $build/$stage/$net.vsrc \
    -error_file   $build/$stage/$net.errors \
    -voltage_file $build/$stage/$net.voltage.csv

  # Worst drop over the supply pins of cells and macros that draw current
  set file [open $build/$stage/$net.voltage.csv]
  gets $file
  set worst 0.0
  set place ""
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[dict exists $passive [lindex $fields 0]]} continue
    set drop   [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 end-1]
    }
  }
  close $file
  if {$place eq ""} {
    error "ir: the solver gave no voltages for $net"
  }
  set share [expr {100 * $worst / $supply_volts}]
  puts $report [format "%-26s %5.2f mV  %4.2f %% of %g %%  %s  at %s" "$net worst drop" \
    [expr {1e3 * $worst}] $share $drop_limit [expr {$share <= $drop_limit ? "pass" : "FAIL"}] [join $place " "]]
}
close $report

# ============================================================================
# floorplan.tcl: outline, macro rows and pins of the tbu block
# ============================================================================

source flow/settings.tcl
set stage floorplan
file mkdir $build/$stage
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $synth_netlist
link_design $design
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [microns [$found getWidth]]
    set row_height [microns [$found getHeight]]
  }
}

# ---- Macros by kind ----------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ {}} [$inst getName]]
  foreach {kind kind_master pattern} $macro_kinds {
    set index [lassign [regexp -inline $pattern $name] whole]
    if {$master eq $kind_master && $whole ne ""} {
      if {[dict exists $macros $kind $index]} {
        error "two $kind macros with index {$index}: $name"
      }
      dict set macros $kind $index $inst
    }
  }
}

set placed 0
foreach row [list $north_row $south_row] {
  foreach group $row {
    if {$group ne "open"} {
      incr placed [expr {[llength $group] / 2}]
    }
  }
}
set found 0
dict for {kind members} $macros {
  incr found [dict size $members]
}
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
if {$found != $placed || $blocks != $placed} {
  error "the rows name $placed macros, the kinds find $found and the netlist holds $blocks"
}

proc group_width {group} {
  global macros channel dbu
  set width 0.0
  foreach {kind index} $group {
    set inst [dict get $macros $kind $index]
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  expr {$width + $channel * ([llength $group] / 2 - 1)}
}

proc row_width {row} {
  global halo channel
  set width $channel
  set groups 0
  foreach group $row {
    if {$group ne "open"} {
      set width [expr {$width + [group_width $group]}]
      incr groups
    }
  }
  expr {$width + 2 * $halo * ($groups - 2)}
}

# ---- Size --------------------------------------------------------------------

# Core at the target utilization and aspect ratio, on the site and row grid,
# and no narrower than the longer macro row
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width     [expr {sqrt($core_area * $aspect)}]
set least     [expr {max([row_width $north_row], [row_width $south_row])}]
if {$width < $least} {
  puts "floorplan: the macro rows need $least um, wider than the $width um that utilization gives"
  set width $least
}
set width  [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect / $row_height) * $row_height}]

# ---- Frozen outline ------------------------------------------------------------

# The outline was frozen with the RTL at the size that the frozen RTL's
# netlist gives above. The sizing now only reports what the netlist would
# ask for; the core stays as frozen, and the floorplan check holds the
# utilization within 1 % of the target.
set frozen_core {244.566 153.090}
puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um; the frozen core is %.3f x %.3f um" \
  $width $height {*}$frozen_core]
lassign $frozen_core width height

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $width}]
set core_ury [expr {$core_margin + $height}]
set die_urx  [expr {$core_urx + $core_margin}]
set die_ury  [expr {$core_ury + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site
make_tracks

# ============================================================================
# Macro rows
# ============================================================================

proc place_group {group x north} {
  global macros channel halo core_lly core_ury dbu macro_pin_layer
  set orients [expr {[llength $group] == 4 ? {MY R0} : {R0}}]
  foreach {kind index} $group orient $orients {
    set inst   [dict get $macros $kind $index]
    set master [$inst getMaster]
    set y      [expr {$north ? $core_ury - [microns [$master getHeight]] : $core_lly}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # Placement puts the pins on tracks, which can push a macro past the
    # core edge by part of a pitch: step it back by a whole pitch
    $inst setPlacementStatus PLACED
    set box   [$inst getBBox]
    set pitch [[[[ord::get_db] getTech] findLayer $macro_pin_layer] getPitch]
    if {[$box yMax] > round($core_ury * $dbu)} {
      $inst setLocation [$box xMin] [expr {[$box yMin] - $pitch}]
    } elseif {[$box yMin] < round($core_lly * $dbu)} {
      $inst setLocation [$box xMin] [expr {[$box yMin] + $pitch}]
    }
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    set x [expr {$x + [microns [$master getWidth]] + $channel}]
  }
}

proc place_row {row north} {
  global halo channel core_llx core_urx
  set open  [lsearch $row open]
  set west  [lrange $row 0 [expr {$open - 1}]]
  set east  [lrange $row [expr {$open + 1}] end]

  set x $core_llx
  foreach group $west {
    place_group $group $x $north
    set x [expr {$x + [group_width $group] + 2 * $halo}]
  }
  set west_end [expr {$x - 2 * $halo}]

  set east_width [expr {-2 * $halo}]
  foreach group $east {
    set east_width [expr {$east_width + [group_width $group] + 2 * $halo}]
  }
  set x [expr {$core_urx - $east_width}]
  set east_start $x
  foreach group $east {
    place_group $group $x $north
    set x [expr {$x + [group_width $group] + 2 * $halo}]
  }
  set open [expr {$east_start - $west_end}]
  if {$open < $channel} {
    error "the open channel of a macro row is $open um, under $channel um"
  }
  return $open
}

set north_open [place_row $north_row 1]
set south_open [place_row $south_row 0]

# ============================================================================
# Pins
# ============================================================================

# Edges beside the macro rows stay free of pins, so pin wires start in the band
proc band {edge} {
  global block core_llx core_urx core_lly core_ury halo
  set low  $core_lly
  set high $core_ury
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left  [microns [$box xMin]]
    set right [microns [$box xMax]]
    if {($edge eq "left" && $left - $core_llx < $halo) || ($edge eq "right" && $core_urx - $right < $halo)} {
      set bottom [microns [$box yMin]]
      set top    [microns [$box yMax]]
      if {$bottom + $top < $core_lly + $core_ury} {
        set low [expr {max($low, $top + $halo)}]
      } else {
        set high [expr {min($high, $bottom - $halo)}]
      }
    }
  }
  return "$low-$high"
}

# ---- Groups --------------------------------------------------------------------

# Pins of a group in plan order, each bus from bit 0 up
proc group_pins {group} {
  global block pin_groups
  set pins {}
  foreach signal [lindex [dict get $pin_groups $group] 1] {
    if {[$block findBTerm $signal] ne "NULL"} {
      lappend pins $signal
      continue
    }
    for {set bit 0} {[$block findBTerm $signal\[$bit\]] ne "NULL"} {incr bit} {
      lappend pins $signal\[$bit\]
    }
    if {$bit == 0} {
      error "pin plan: no port $signal"
    }
  }
  return $pins
}

proc group_layer {group} {
  global pin_groups pin_layer_horizontal pin_layer_vertical
  expr {[lindex [dict get $pin_groups $group] 0] in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}
}

proc pin_pitch {layer} {
  global pin_tracks
  expr {$pin_tracks * [microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]}
}

proc group_length {group} {
  expr {[llength [group_pins $group]] * [pin_pitch [group_layer $group]]}
}

# Places a group's pins one pitch apart from start along its edge and
# returns where the group ends
proc place_group_pins {group start} {
  global pin_groups die_urx die_ury
  set edge   [lindex [dict get $pin_groups $group] 0]
  set layer  [group_layer $group]
  set pitch  [pin_pitch $layer]
  set offset [expr {$start + $pitch / 2}]
  foreach pin [group_pins $group] {
    switch $edge {
      left    { set location [list 0 $offset] }
      right   { set location [list $die_urx $offset] }
      top     { set location [list $offset $die_ury] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
  puts [format "pin plan: %-10s %-5s %s %8.3f to %8.3f um, %d pins" $group $edge $layer $start \
    [expr {$start + [group_length $group]}] [llength [group_pins $group]]]
  expr {$start + [group_length $group]}
}

proc macro_box {kind index} {
  global macros
  set box [[dict get $macros $kind $index] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# ---- West edge -------------------------------------------------------------------

# Descriptor port at the middle of the band, facing the ingress
lassign [split [band left] -] low high
place_group_pins descriptor [expr {($low + $high - [group_length descriptor]) / 2}]

# ---- East edge -------------------------------------------------------------------

# Translated output from the south end of the band, toward the tracker beside
# the results macros, and the AXI port from the north end, toward the miss unit
lassign [split [band right] -] low high
set output_end [place_group_pins output [expr {$low + $pin_gap}]]
set axi_start  [expr {$high - $pin_gap - [group_length axi_read] - $pin_gap - [group_length axi_data]}]
if {$axi_start < $output_end + $pin_gap} {
  error "pin plan: the east band of [expr {$high - $low}] um holds neither group apart"
}
set axi_end [place_group_pins axi_read $axi_start]
place_group_pins axi_data [expr {$axi_end + $pin_gap}]

# ---- North edge ------------------------------------------------------------------

# Walker link centred over the walk cache, under which the miss unit sits,
# and page requests centred on the pin edge of the queue macro
set walk_west [lindex [macro_box walk 0] 0]
set walk_east [lindex [macro_box walk 1] 2]
set walk_length [expr {[group_length walk_req] + $pin_gap + [group_length walk_rsp]}]
set walk_end [place_group_pins walk_req [expr {($walk_west + $walk_east - $walk_length) / 2}]]
place_group_pins walk_rsp [expr {$walk_end + $pin_gap}]

set queue_pins [lindex [macro_box queue {}] 0]
place_group_pins page_req [expr {$queue_pins - [group_length page_req] / 2}]

# ---- South edge ------------------------------------------------------------------

# Scan ports in chain order, the clock at the middle with reset and scan
# enable beside it
set scan_count [llength [get_ports scan_in*]]
set pitch      [expr {$width / $scan_count}]
for {set chain 0} {$chain < $scan_count} {incr chain} {
  set x [expr {$core_llx + ($chain + 0.25) * $pitch}]
  place_pin -pin_name scan_in\[$chain\]  -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  set x [expr {$core_llx + ($chain + 0.75) * $pitch}]
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}
set middle [expr {$die_urx / 2}]
place_pin -pin_name clk     -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n   -layer $pin_layer_vertical -location [list [expr {$middle - $pin_gap}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [expr {$middle + $pin_gap}] 0] -force_to_die_boundary

set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "pin plan: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}

# ============================================================================
# Reports
# ============================================================================

set report [open $build/$stage/$design.rpt w]
puts $report [format "%-22s %10.3f x %.3f um" "die"  $die_urx $die_ury]
puts $report [format "%-22s %10.3f x %.3f um" "core" $width $height]
puts $report [format "%-22s %10.1f um2" "cell area"  $cell_area]
puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "%-22s %10.2f um" "north open channel" $north_open]
puts $report [format "%-22s %10.2f um" "south open channel" $south_open]
close $report

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def

# ============================================================================
# skew_trace.tcl: register clock arrivals along their clock tree paths
# ============================================================================

source flow/settings.tcl

# Registers listed at each end
set listed 20

set report [open $::env(CHECK_REPORT) w]
fconfigure $report -buffering line
proc say {line} {
  global report
  puts $report $line
}

# ============================================================================
# Layout
# ============================================================================

set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : ""}]
foreach file [concat [list $::env(CHECK_DATABASE)] $parasitics] {
  say [format "%-50s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

read_db $::env(CHECK_DATABASE)
source flow/corners.tcl
if {$parasitics ne ""} {
  read_spef -corner slow $parasitics
  say "wires: extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  say "wires: placement estimate, clock wires as M5"
}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set root  [[$block findBTerm clk] getNet]
set scene [sta::find_scene slow]
say "period [format %.0f [get_property [get_clocks clk] period]] ps, memory_clock_lead $memory_clock_lead, corner SS"
say ""

# ============================================================================
# Tree
# ============================================================================

# ---- Memory clock buffers ----------------------------------------------------

set memory_buffers [dict create]
set memory_feeds   [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_memory_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    dict set memory_buffers $inst $net
    dict lappend memory_feeds $net $inst
  }
}
if {![dict size $memory_buffers]} {
  error "skew_trace: no clkbuf_memory_* instance in $::env(CHECK_DATABASE)"
}

# ---- Nets and buffers --------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Pin span in um
proc pin_span {net {left_out {}}} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm in $left_out} continue
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}

# Load and length of a net
proc net_figures {net} {
  global net_cache scene dbu
  if {[info exists net_cache($net)]} {
    return $net_cache($net)
  }
  set sta_net [sta::db_net_to_sta $net]
  set pins    [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
  set wire    [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set loads   [expr {[llength [$net getITerms]] - 1}]
  set routed  -
  if {[$net getWire] ne "NULL"} {
    set routed [format %.1f [expr {double([[$net getWire] getLength]) / $dbu}]]
  }
  set net_cache($net) [list $pins $wire $loads [pin_span $net] $routed]
}

# Mid arrival of the rising edge
proc arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text whole early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc input_arrival {inst} {
  global arrival_cache
  if {![info exists arrival_cache($inst)]} {
    set arrival_cache($inst) [arrival [sta::db_to_sta_pin [clock_input $inst]]]
  }
  return $arrival_cache($inst)
}

proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# Tree cells up to the port
proc chain_of {net} {
  global chain_cache root
  if {[info exists chain_cache($net)]} {
    return $chain_cache($net)
  }
  set chain {}
  if {$net ne $root} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst  [$driver getInst]
      set input [clock_input $inst]
      set chain [list [list $inst $net]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend chain {*}[chain_of [$input getNet]]
      }
    }
  }
  set chain_cache($net) $chain
}

# ============================================================================
# Registers
# ============================================================================

set registers {}
set missing   0
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} continue
  set time [arrival $pin]
  if {$time eq ""} {
    incr missing
    continue
  }
  set inst  [sta::sta_to_db_inst [$pin instance]]
  set chain [chain_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]

  # Levels count up from the leaf buffer (1); a net at level k is driven
  # by the buffer at level k
  set levels {}
  set gated  0
  set level  0
  foreach link $chain {
    lassign $link buffer net
    incr level
    if {[dict exists $memory_feeds $net]} {
      lappend levels $level
    }
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      set gated 1
    }
  }
  if {[dict exists $memory_feeds $root]} {
    lappend levels [expr {[llength $chain] + 1}]
  }
  lappend registers [dict create pin $pin name [get_full_name $pin] cell [get_property [$pin instance] ref_name] \
    arrival $time chain $chain levels $levels gated $gated]
}
if {![llength $registers]} {
  error "skew_trace: no register clock pin with a rising clock arrival"
}

# ---- Summary -----------------------------------------------------------------

set times [lmap register $registers { dict get $register arrival }]
set low   [tcl::mathfunc::min {*}$times]
set high  [tcl::mathfunc::max {*}$times]
set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set gated_count [llength [lmap register $registers { expr {[dict get $register gated] ? 1 : [continue]} }]]
say [format "registers %d, %d without a rising clock arrival left out, %d behind a clock gate" [llength $registers] $missing $gated_count]
say [format "arrival mean %.1f ps, earliest %.1f ps, latest %.1f ps, register skew %.1f ps" $mean $low $high [expr {$high - $low}]]
say [format "memory clock buffers %d on %d nets" [dict size $memory_buffers] [dict size $memory_feeds]]
say ""

proc figures {times} {
  if {![llength $times]} {
    return [format "%6d" 0]
  }
  format "%6d  %8.1f  %8.1f  %8.1f  %8.1f" [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# ============================================================================
# (a) Registers by memory feed on their clock path
# ============================================================================

set groups [dict create]
set twice  0
foreach register $registers {
  set levels [dict get $register levels]
  set key    [expr {[llength $levels] ? [format "memory at level %d" [lindex $levels 0]] : "no memory"}]
  dict lappend groups $key [dict get $register arrival]
  if {[llength $levels] > 1} {
    incr twice
  }
}
say "(a) Registers by the lowest clock path level whose net also feeds a memory clock buffer"
say [format "%-22s  %6s  %8s  %8s  %8s  %8s" Group Count "Mean ps" "Min ps" "Max ps" "Range ps"]
foreach key [lsort [dict keys $groups]] {
  say [format "%-22s  %s" $key [figures [dict get $groups $key]]]
}
set fed [lmap register $registers { expr {[llength [dict get $register levels]] ? [dict get $register arrival] : [continue]} }]
say [format "%-22s  %s" "any memory" [figures $fed]]
say [format "%-22s  %s" "all" [figures $times]]
say "registers with memory feeds at more than one level: $twice"
say ""

# ============================================================================
# (b) Latest and earliest registers
# ============================================================================

proc memory_names {net} {
  global memory_feeds
  if {![dict exists $memory_feeds $net]} {
    return ""
  }
  join [lmap inst [dict get $memory_feeds $net] { string range [$inst getName] 14 end }] " "
}

proc say_register {register} {
  say [format "%8.1f ps  %s  (%s)" [dict get $register arrival] [dict get $register name] [dict get $register cell]]
  set level 0
  foreach link [dict get $register chain] {
    lassign $link buffer net
    incr level
    lassign [net_figures $net] pins wire loads span routed
    say [format "    %2d  %-28s %-20s %8.1f  %5d  %7.2f  %7.2f  %7.1f  %8s  %s" $level [$buffer getName] \
      [[$buffer getMaster] getName] [input_arrival $buffer] $loads $pins $wire $span $routed [memory_names $net]]
  }
}

set ordered [lsort -real -decreasing -index 1 [lmap register $registers { list $register [dict get $register arrival] }]]
set ordered [lmap entry $ordered { lindex $entry 0 }]
set columns [format "    %2s  %-28s %-20s %8s  %5s  %7s  %7s  %7s  %8s  %s" Lv Buffer Cell "In ps" Loads "Pin fF" "Wire fF" "Span um" "Route um" "Memory buffers fed"]

say "(b) The $listed latest registers, each with its clock path from the leaf buffer (level 1) up"
say "    the load, span and routed length are those of the net that the buffer drives"
say $columns
foreach register [lrange $ordered 0 [expr {$listed - 1}]] {
  say_register $register
}
say ""
say "(b) The $listed earliest registers"
say $columns
foreach register [lrange $ordered end-[expr {$listed - 1}] end] {
  say_register $register
}
say ""

# ============================================================================
# (c) Arrival by tree level
# ============================================================================

proc dict_value {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

proc level_table {title members by_root} {
  set sums [dict create]
  set most 0
  foreach {group list} $members {
    foreach register $list {
      set chain [dict get $register chain]
      set depth [llength $chain]
      set below [dict get $register arrival]
      set level 0
      foreach link $chain {
        lassign $link buffer net
        incr level
        set time  [input_arrival $buffer]
        set index [expr {$by_root ? $depth - $level + 1 : $level}]
        dict incr sums "$group $index count"
        dict set sums "$group $index in" [expr {[dict_value $sums "$group $index in"] + $time}]
        dict set sums "$group $index stage" [expr {[dict_value $sums "$group $index stage"] + $below - $time}]
        set below $time
        set most [expr {max($most, $index)}]
      }
    }
  }
  say $title
  set header [format "%5s" Level]
  foreach {group list} $members {
    append header [format "  %-24s" "$group ([llength $list])"]
  }
  say $header
  set header [format "%5s" ""]
  foreach {group list} $members {
    append header [format "  %6s %8s %8s " Count "In ps" "Next ps"]
  }
  say $header
  for {set index 1} {$index <= $most} {incr index} {
    set line [format "%5d" $index]
    foreach {group list} $members {
      set count [dict_value $sums "$group $index count"]
      if {$count} {
        append line [format "  %6d %8.1f %8.1f " $count [expr {[dict get $sums "$group $index in"] / $count}] \
          [expr {[dict get $sums "$group $index stage"] / $count}]]
      } else {
        append line [format "  %6d %8s %8s " 0 - -]
      }
    }
    say $line
  }
  set line [format "%5s" Reg]
  foreach {group list} $members {
    set times [lmap register $list { dict get $register arrival }]
    append line [format "  %6d %8.1f %8s " [llength $times] [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0}] ""]
  }
  say $line
  say ""
}

# Groups
set members [list \
  memory    [lmap register $registers { expr {[llength [dict get $register levels]] ? $register : [continue]} }] \
  "no memory" [lmap register $registers { expr {[llength [dict get $register levels]] ? [continue] : $register} }] \
  latest    [lrange $ordered 0 [expr {$listed - 1}]] \
  earliest  [lrange $ordered end-[expr {$listed - 1}] end]]

level_table "(c) Mean arrival at each level's buffer input, levels counted up from the leaf buffer (1)\n    Next: delay from that input to the input one level down, or to the register pin below level 1" $members 0
level_table "(c) The same, levels counted down from the root buffer (1)" $members 1

# ============================================================================
# (d) Memory clock buffers and the nets that feed them
# ============================================================================

# Registers below each feed
set below [dict create]
foreach register $registers {
  foreach link [dict get $register chain] {
    lassign $link buffer net
    if {[dict exists $memory_feeds $net]} {
      dict lappend below $net [dict get $register arrival]
    }
  }
}

say "(d) Memory clock buffers: the net feeding each, its driver, the distance from the driver's output to the"
say "    memory buffer's input, and the net's pin span with and without the memory buffers on it"
say [format "%-40s %-26s %-20s %7s %8s %8s %8s %7s %7s %8s %8s %8s" Memory Driver Cell "Dist um" "Span um" "w/o mem" \
  "Route um" "Pin fF" "Wire fF" "Drv in" "Mem in" "Mem pin"]
dict for {inst net} $memory_buffers {
  set driver [driver_of $net]
  lassign [center $driver] driver_x driver_y
  lassign [center [$inst findITerm A]] x y
  set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
  set inputs [lmap other [dict get $memory_feeds $net] { $other findITerm A }]
  lassign [net_figures $net] pins wire loads span routed
  set memory_pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set memory_pin [arrival [sta::db_to_sta_pin $iterm]]
      break
    }
  }
  say [format "%-40s %-26s %-20s %7.1f %8.1f %8.1f %8s %7.2f %7.2f %8.1f %8.1f %8.1f" \
    [string range [$inst getName] 14 end] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
    $distance $span [pin_span $net $inputs] $routed $pins $wire [input_arrival [$driver getInst]] \
    [input_arrival $inst] $memory_pin]
}
say ""

say "(d) Registers below each net that feeds a memory clock buffer, and the level of its driver above their leaf"
say [format "%-26s %-22s %8s  %6s  %8s  %8s  %8s  %8s" Driver Levels Loads Count "Mean ps" "Min ps" "Max ps" "Range ps"]
dict for {net insts} $memory_feeds {
  set levels [dict create]
  foreach register $registers {
    set level 0
    foreach link [dict get $register chain] {
      incr level
      if {[lindex $link 1] eq $net} {
        dict incr levels $level
        break
      }
    }
  }
  set driver [driver_of $net]
  set name   [expr {$driver eq "" ? "clk port" : [[$driver getInst] getName]}]
  set times  [expr {[dict exists $below $net] ? [dict get $below $net] : {}}]
  say [format "%-26s %-22s %8d  %s" $name [join [lsort -integer [dict keys $levels]] ","] [lindex [net_figures $net] 2] [figures $times]]
}
say ""

# ============================================================================
# Tables
# ============================================================================

# ---- Registers ---------------------------------------------------------------

if {[info exists ::env(CHECK_TABLE)]} {
  set table [open $::env(CHECK_TABLE) w]
  puts $table "register\tarrival\tmemory_levels\tpath"
  foreach register $registers {
    set path [lmap link [dict get $register chain] { format %s:%.1f [[lindex $link 0] getName] [input_arrival [lindex $link 0]] }]
    puts $table [format "%s\t%.2f\t%s\t%s" [dict get $register name] [dict get $register arrival] \
      [join [dict get $register levels] ,] [join $path " "]]
  }
  close $table
}

# ---- Tree cells --------------------------------------------------------------

if {[info exists ::env(CHECK_BUFFER_TABLE)]} {
  set cells [dict create]
  foreach register $registers {
    set chain [dict get $register chain]
    foreach link $chain parent [lrange $chain 1 end] {
      dict set cells [lindex $link 0] [list [lindex $link 1] [expr {$parent eq "" ? "clk" : [[lindex $parent 0] getName]}]]
    }
  }
  set table [open $::env(CHECK_BUFFER_TABLE) w]
  puts $table "cell\tmaster\tparent\tinput_arrival\tloads\tpin_ff\twire_ff\tspan_um\trouted_um\tmemory_buffers"
  dict for {inst entry} $cells {
    lassign $entry net parent
    lassign [net_figures $net] pins wire loads span routed
    puts $table [format "%s\t%s\t%s\t%.2f\t%d\t%.3f\t%.3f\t%.1f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
      $parent [input_arrival $inst] $loads $pins $wire $span $routed [memory_names $net]]
  }
  close $table
}

close $report

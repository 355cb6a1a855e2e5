# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

# Chain i serves the i-th strip of the die from the west, running north up
# its west half and back south down its east half, so that both ends lie
# near its ports on the south edge. QN feeds the next SI, so the shifted
# data inverts at every flop.

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]

set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}

# A scan input or a flop output that nothing reads has no net yet
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last  [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

  set net [port_net scan_in\[$chain\]]
  foreach flop [concat $up $down] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The chain's output replaces the constant that synthesis tied to the port
  set port [$block findBTerm scan_out\[$chain\]]
  $port disconnect
  $port connect $net
}

# Drop the tie cells and buffers that drove the constant
set dropped 1
while {$dropped} {
  set dropped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          set dropped 1
          break
        }
      }
    }
  }
}

puts "scan: [llength $flops] flops in $chains chains"

# ============================================================================
# scan_order.tcl: scan chains reordered along the clock tree
# ============================================================================

# A scan hop between two clock leaves is a hold path with no logic on it.
# Each chain keeps its flops and ports, and its flops are regrouped by leaf.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc midpoint {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---- Chains as stitched ------------------------------------------------------

# Placement's repair may have put buffers or inverter pairs on a scan hop.
# The walk passes through them and records them, so that those left without
# a load can be removed afterwards.
proc next_in_chain {net} {
  global pass_cells
  set pending [list [list $net 0]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inversions
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          dict set pass_cells [$inst getName] $inst
          lappend pending [list $output [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_order: [$net getName] reaches [llength $found] scan inputs or outputs"
  }
  lassign [lindex $found 0] next inversions
  if {$inversions % 2} {
    error "scan_order: [$net getName] reaches [$next getName] through $inversions inverters"
  }
  return $next
}

proc trace_chain {chain} {
  global block
  set net   [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while {1} {
    set next [next_in_chain $net]
    if {[$next getName] eq "scan_out\[$chain\]"} {
      return $flops
    }
    if {[string match scan_out* [$next getName]]} {
      error "scan_order: chain $chain ends at [$next getName]"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

set pass_cells [dict create]
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  dict set old_order $chains [trace_chain $chains]
  incr chains
}

# ---- Clock leaves and tree ---------------------------------------------------

# A buffer hangs from the driver of its input, a clock gate from the driver
# of its clock pin. The clock port's net has no driver and is the root "".
proc parent_of {node} {
  global tree_parent
  if {![info exists tree_parent($node)]} {
    set pin [$node findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$node findITerm A]
    }
    set tree_parent($node) [net_driver [$pin getNet]]
  }
  return $tree_parent($node)
}

foreach flop [concat {*}[dict values $old_order]] {
  set clock_leaf($flop) [net_driver [[$flop findITerm CLK] getNet]]
  set flop_location($flop) [midpoint $flop]
}

# ---- Old positions -----------------------------------------------------------

dict for {chain flops} $old_order {
  set index 0
  foreach flop $flops {
    set old_position($flop) $index
    incr index
  }
}

# ---- New order ---------------------------------------------------------------

proc mean_position {flops} {
  global old_position
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + $old_position($flop)}]
  }
  expr {$sum / [llength $flops]}
}

proc centroid {flops} {
  global flop_location
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign $flop_location($flop) flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# An item is {position kind object entry exit}: a leaf's own flops enter and
# leave at their first and last flop, a subtree at its centroid
proc path_length {items cursor target} {
  set length 0.0
  foreach item $items {
    lassign $item position kind object entry exit
    set length [expr {$length + [distance $cursor $entry]}]
    set cursor $exit
  }
  expr {$length + [distance $cursor $target]}
}

# Any item is moved to the place that shortens the path from the cursor to
# the target most, until no move helps
proc shorten {items cursor target} {
  set best [path_length $items $cursor $target]
  set moved 1
  while {$moved} {
    set moved 0
    for {set from 0} {$from < [llength $items]} {incr from} {
      set rest [lreplace $items $from $from]
      for {set to 0} {$to < [llength $items]} {incr to} {
        if {$to == $from} continue
        set trial  [linsert $rest $to [lindex $items $from]]
        set length [path_length $trial $cursor $target]
        if {$length < $best - 1e-6} {
          set items $trial
          set best  $length
          set moved 1
          break
        }
      }
    }
  }
  return $items
}

# The flops of a node's own leaf count as one more child. Children are
# taken by the mean old position of their flops, then reordered for a short
# path from where the chain stands to the next sibling's entry.
proc walk {node cursor target} {
  global tree_children leaf_flops flops_under flop_location
  set items {}
  if {[info exists leaf_flops($node)]} {
    set flops $leaf_flops($node)
    lappend items [list [mean_position $flops] leaf $flops $flop_location([lindex $flops 0]) $flop_location([lindex $flops end])]
  }
  if {[info exists tree_children($node)]} {
    foreach child $tree_children($node) {
      set middle [centroid $flops_under($child)]
      lappend items [list [mean_position $flops_under($child)] tree $child $middle $middle]
    }
  }
  set items [shorten [lsort -real -index 0 $items] $cursor $target]

  set order {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    lassign [lindex $items $index] position kind object
    set next [expr {$index + 1 < [llength $items] ? [lindex $items $index+1 3] : $target}]
    if {$kind eq "leaf"} {
      lappend order {*}$object
    } else {
      lappend order {*}[walk $object $cursor $next]
    }
    set cursor $flop_location([lindex $order end])
  }
  return $order
}

dict for {chain flops} $old_order {
  array unset tree_children
  array unset leaf_flops
  array unset flops_under
  foreach flop $flops {
    lappend leaf_flops($clock_leaf($flop)) $flop
  }
  foreach node [array names leaf_flops] {
    for {set ancestor $node} {$ancestor ne ""} {set ancestor [parent_of $ancestor]} {
      lappend flops_under($ancestor) {*}$leaf_flops($node)
    }
    while {$node ne ""} {
      set parent [parent_of $node]
      if {[info exists tree_children($parent)] && $node in $tree_children($parent)} break
      lappend tree_children($parent) $node
      set node $parent
    }
  }
  set start [midpoint [$block findBTerm scan_in\[$chain\]]]
  set end   [midpoint [$block findBTerm scan_out\[$chain\]]]
  dict set new_order $chain [walk "" $start $end]
}

# ---- Figures -----------------------------------------------------------------

proc chain_figures {chain flops} {
  global block clock_leaf flop_location dbu
  set changes 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {$clock_leaf($flop) ne $clock_leaf($previous)} {
      incr changes
    }
  }

  # From port to port
  set length 0.0
  set last   [midpoint [$block findBTerm scan_in\[$chain\]]]
  foreach flop $flops {
    set length [expr {$length + [distance $last $flop_location($flop)]}]
    set last   $flop_location($flop)
  }
  set length [expr {$length + [distance $last [midpoint [$block findBTerm scan_out\[$chain\]]]]}]
  list $changes [expr {$length / $dbu}]
}

# ---- Restitch ----------------------------------------------------------------

set old_nets {}
dict for {chain flops} $new_order {
  set port [$block findBTerm scan_in\[$chain\]]
  set net  [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }

  foreach flop $flops {
    set input [$flop findITerm SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The output buffer that placement put on the port takes the new last flop
  set port   [$block findBTerm scan_out\[$chain\]]
  set driver [net_driver [$port getNet]]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $net
  } else {
    lappend old_nets [[$port getNet] getName]
    $port disconnect
    $port connect $net
  }
}

# ---- Unloaded buffers and empty nets -----------------------------------------

set removed 1
set buffers 0
while {$removed} {
  set removed 0
  dict for {name inst} $pass_cells {
    set output [[$inst findITerm Y] getNet]
    if {[input_count $output] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict unset pass_cells $name
      set removed 1
      incr buffers
    }
  }
}

set nets 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets
  }
}

# ---- Check and report --------------------------------------------------------

set totals {0 0 0.0 0.0}
dict for {chain flops} $new_order {
  if {[trace_chain $chain] ne $flops} {
    error "scan_order: chain $chain does not trace as ordered"
  }
  lassign [chain_figures $chain [dict get $old_order $chain]] old_changes old_length
  lassign [chain_figures $chain $flops] new_changes new_length
  puts [format "scan_order: chain %2d  %4d flops  leaf changes %4d -> %4d  wire %7.1f -> %7.1f um" \
    $chain [llength $flops] $old_changes $new_changes $old_length $new_length]
  set totals [lmap total $totals value [list $old_changes $new_changes $old_length $new_length] {expr {$total + $value}}]
}
puts [format "scan_order: all chains  leaf changes %d -> %d  wire %.1f -> %.1f um" {*}$totals]
puts "scan_order: $buffers buffers and inverters and $nets nets left unloaded were removed"

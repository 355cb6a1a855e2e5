# ============================================================================
# checks.tcl: placed design held to its constraints, macros and supplies
# ============================================================================

source flow/settings.tcl
set stage checks
file mkdir $build/$stage
set_thread_count $threads

read_db $build/place/$design.odb
source flow/libraries.tcl
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "checks: $message"
  incr failures
}

# ---- Constraints -------------------------------------------------------------

with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
  puts $setup
  fail "check_setup finds unconstrained or unclocked paths"
}

# ---- Macros ------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ---- Supplies ----------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are open or on the wrong net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/$stage/$net.errors
}

if {$failures} {
  exit 1
}
puts "checks: constraints, macros and supplies pass"

# ============================================================================
# check_vt.tcl: SLVT share and floorplan utilization
# ============================================================================

source flow/settings.tcl

# ============================================================================
# Targets
# ============================================================================

set slvt_limit          0.32
set target_utilization  0.52
set utilization_margin  0.01

# ============================================================================
# Designs
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
fconfigure $report -buffering line
proc say {line} {
  global report
  puts $line
  puts $report $line
}

foreach file [list $::env(CHECK_DEF) $::env(CHECK_FLOORPLAN_DEF)] {
  say [format "%-40s %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}
say ""

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    say "pass  $message"
  } else {
    say "FAIL  $message"
    incr failures
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Fill and decap cells are spacers in the kit's LEF and taps are well taps.
# None of them counts as a cell, and macros are counted apart.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] whole vt]} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return other
}

# ============================================================================
# Flavours of the routed design
# ============================================================================

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set counts [dict create RVT 0 LVT 0 SLVT 0 other 0 macro 0 fill 0 decap 0 tap 0]
set areas  [dict create RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {[$master getType] in $physical} {
    dict incr counts [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
  } else {
    set vt [flavour $master]
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight]}]
  }
}
set cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set area  [tcl::mathop::+ {*}[dict values $areas]]

say [format "%-8s  %8s  %8s  %10s" Flavour Cells Share "Area share"]
foreach vt {RVT LVT SLVT other} {
  say [format "%-8s  %8d  %6.1f %%  %8.1f %%" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cells}] [expr {100.0 * [dict get $areas $vt] / $area}]]
}
say [format "%-8s  %8d" cells $cells]
say ""
say [format "Left out: %d macros, %d fill, %d decap and %d tap cells" \
  [dict get $counts macro] [dict get $counts fill] [dict get $counts decap] [dict get $counts tap]]
say ""

check [expr {[dict get $counts other] == 0}] "every cell of a known flavour, [dict get $counts other] other"
set share [expr {double([dict get $counts SLVT]) / $cells}]
check [expr {$share <= $slvt_limit}] [format "SLVT share %.1f %% of %d cells, limit %.0f %%" [expr {100 * $share}] $cells [expr {100 * $slvt_limit}]]

# ============================================================================
# Utilization at the floorplan
# ============================================================================

# Cells and macros over the core, as the floorplan sizes it
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
check [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "utilization at the floorplan %.2f %%, target %.0f %% within %.0f %%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]

close $report
if {$failures} {
  puts "check_vt: $failures checks fail"
  exit 1
}
puts "check_vt: all checks pass"

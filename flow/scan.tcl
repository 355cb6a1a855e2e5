# ============================================================================
# scan.tcl: plain flops swapped for scan flops
# ============================================================================

source flow/settings.tcl
set stage scan
file mkdir $build/$stage
set_thread_count $threads

read_db $build/floorplan/$design.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# The scan flop keeps the name, clock, data and output net of the flop it
# replaces; its scan input stays open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master whole base flavour]} continue
  if {![dict exists $scan_swap $base]} continue

  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavour]
  set scan_flop   [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: no scan twin for [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops have no scan twin"
}
puts "scan: $swapped flops swapped"

write_db $build/$stage/$design.odb
write_def $build/$stage/$design.def

# ============================================================================
# settings.tcl: kit files and flow settings by stage
# ============================================================================

set design  tbu
# Runs repeat exactly at a fixed thread count, which make's THREADS sets
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build   build/flow

# The synthesized netlist that the floorplan reads
set synth_netlist build/synth/$design.v

# ============================================================================
# Kit
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set flavours {RVT LVT SLVT}

proc kit_libs {corner} {
  global lib_dir flavours
  set libs {}
  foreach vt $flavours {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz]]
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_libs    [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs    [lmap master $macro_masters { string cat $platform/lef/$master.lef }]

set slow_libs [concat [kit_libs SS] $macro_libs]

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set site      asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_R

# ============================================================================
# Cells
# ============================================================================

# Fractional drive strengths crowd the pins and slow routing.
# DFFHQx4, DFFLQx4 and the set-reset flop have no scan twin to swap to.
# FAx1 is slow at the slow corner; adders build faster from plain gates.
set dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  FAx1_ASAP7*
  DFFHQx4_ASAP7*  DFFLQx4_ASAP7*  DFFASRHQNx1_ASAP7*
  SDF*  ICG*
}

# Scan flops have only QN, as do the plain flops they replace
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ============================================================================
# Floorplan
# ============================================================================

set utilization 0.52
set aspect      1.6
set core_margin 1.08
set halo        2.0
set channel     14.0

# Supply and signal pins of every macro lie on M4
set macro_pin_layer M4

# Macro kinds by master and instance name; the numbers in the pattern give
# the kind's index, such as {0 1} for bank 0 way 1
set macro_kinds {
  meta    fakeregfile_64x64  {\.g_meta\[(\d+)\]\.u_meta\.u_macro$}
  way     fakeram_256x64     {^g_bank\[(\d+)\]\.u_tlb_bank\.g_way\[(\d+)\]\.u_way\.u_macro$}
  walk    fakeram_256x64     {\.g_walk_way\[(\d+)\]\.u_walk_way\.u_macro$}
  results fakeregfile_64x64  {\.g_results\[(\d+)\]\.u_results\.u_macro$}
  queue   fakeregfile_32x46  {^u_pri\.u_queue\.u_macro$}
}

# Macro rows, west to east. A group of two is a facing pair across a channel,
# the first mirrored so that its pins face the second. The groups before the
# word "open" are packed from the west edge, those after it from the east
# edge, and the open channel between them must be at least the channel width.
set north_row {
  {meta 0 meta 1}
  {way {0 0} way {0 1}}
  {way {1 0} way {1 1}}
  {walk 0 walk 1}
  open
  {queue {}}
}
set south_row {
  {meta 2 meta 3}
  {way {2 0} way {2 1}}
  {way {3 0} way {3 1}}
  open
  {results 0 results 1}
  {results 2 results 3}
}

# Pin plan. Each interface is a group in the order below, every bus bit by
# bit from index 0: south to north on the west and east edges, west to east
# on the north edge. Pins of a group stand three tracks apart, so that two
# free tracks let each wire leave its pin; groups on one edge stand at
# least pin_gap apart.
set pin_groups {
  descriptor {left  {desc_valid desc_ready desc_data}}
  output     {right {out_valid out_ready out_data}}
  axi_read   {right {axi_arvalid axi_arready axi_araddr axi_arid axi_arlen axi_arsize
                     axi_arburst axi_arcache axi_arprot}}
  axi_data   {right {axi_rvalid axi_rready axi_rdata axi_rid axi_rresp axi_rlast}}
  walk_req   {top   {ptw_req_valid ptw_req_ready ptw_req_data}}
  walk_rsp   {top   {ptw_rsp_valid ptw_rsp_ready ptw_rsp_data}}
  page_req   {top   {pri_valid pri_ready pri_data}}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_tracks           3
set pin_gap              2.0
set signal_layers        M2-M7
set clock_layers         M4-M7

# ============================================================================
# Taps and power grid
# ============================================================================

# Tap spacing, well inside the kit's reach of 30 um from any cell
set tap_distance 25.0

# Layer, width, pitch and offset of each set of straps, in um. M8 and M9
# carry power only and are dense and wide, because the macros alone draw
# 76 mW. Each macro has its own stack from its M4 pins up to the M8 mesh.
set core_straps {
  M5  0.312  10.800  2.700
  M6  0.288   5.400  2.700
  M7  0.544  10.800  5.400
  M8  2.000   6.000  1.000
  M9  2.000   6.000  1.000
}
set macro_straps {
  M5  0.312   1.800  0.600
  M6  0.288   2.700  0.500
  M7  0.544   2.700  1.000
}

# Cut pitches where the default via arrays break the spacing rules
set cut_pitch {
  {M6 M7} {0.34 0.08}
  {M8 M9} 0.114
}

# ============================================================================
# Placement
# ============================================================================

set place_density 0.60

# Repair may size scan flops and clock gates, which synthesis never chose
set layout_dont_use [lsearch -all -inline -not -regexp $dont_use {^(SDF|ICG)}]

# Fan-out above this gets a buffer tree, scan_en among them
set max_fanout 32

# Effort of the layout tool's placement, repair and routing: normal, or
# high, which works longer on late paths
set layout_effort normal

# ============================================================================
# Clock tree
# ============================================================================

# Skew limit of the tree builder, in ps, and the skew that it may spend on
# purpose on late data paths (0: none)
set cts_max_skew    40
set cts_useful_skew 0

# Each memory's clock buffer hangs this many tree levels above the leaf
# buffer of its nearest register, so that the memory is clocked ahead of
# the registers that write it (doc/flow.rst, section 9)
set memory_clock_lead 1

# ============================================================================
# Hold repair
# ============================================================================

# Margins over the hold uncertainty, in ps, from the flow's estimates against
# sign-off's slack (doc/flow.rst, section 9)
set hold_margin_cts   7
set hold_margin_route 9

# Delay cells, barred by the fractional-drive rule above, serve the hold
# repair alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ============================================================================
# Routing
# ============================================================================

# Long buses: source registers and destination, each a regular expression on
# the instance or port names of the synthesized netlist, and the layer pair
# of their long wires (doc/bus_plan.rst)
set buses {
  Lookup      {^u_xbar\.(g_lookup\[\d\]\.request|lookup_valid)\[}                {cells {^g_bank\[\d\]\.u_tlb_bank\.}}          M6-M7
  Result      {^g_bank\[\d\]\.u_tlb_bank\.res\[}                                 {cells {^u_xbar\.g_pipe\[\d\]\.completion\[}}  M6-M7
  Completion  {^u_xbar\.(g_pipe\[\d\]\.completion|comp_valid)\[}                {cells {^u_tracker\.}}                         M6-M7
  Miss        {^u_xbar\.(g_pipe\[\d\]\.completion|comp_valid)\[}                {cells {^u_miss\.}}                            M6-M7
  Fill        {^u_miss\.fill(_valid)?\[}                                        {cells {^g_bank\[\d\]\.u_tlb_bank\.}}          M6-M7
  Release     {^u_tracker\.u_release\.(g_lane\[\d\]\.out_lane_q|out_valid_q)\[} {ports {^out_(data|valid)\[}}                  M4-M5
  Descriptor  {^u_ingress\.(port_|context_table\[)}                             {cells {^u_expander\.}}                        M6-M7
}

# Bus nets whose pins span at least this half perimeter, in um, take the
# pair; shorter ones stay free
set bus_haul_length 20.0

# ============================================================================
# Routed repair
# ============================================================================

# Rounds of setup and hold repair on the extracted routed layout, each
# routed and extracted again (0: none); the hold margin is the final
# stage's
set routed_repair_rounds 0
set hold_margin_final    6

# ============================================================================
# Speed grade
# ============================================================================

# A speed grade's settings (flow/grade_GRADE.tcl) follow these and change
# only what differs, such as the period, the build folder and the repairs
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source [file dirname [info script]]/grade_$::env(GRADE).tcl
}

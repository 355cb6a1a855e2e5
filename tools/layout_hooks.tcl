# ============================================================================
# layout_hooks.tcl: laypnr commands behind the flow's own procs
# ============================================================================

# Layer range of single nets, such as M6-M7. Global and detailed routing
# keep to it, and the repairs pass it on to the nets behind new buffers.
# Non-default rules do not move a net's layers in laypnr.
proc route_net_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets { get_nets [$net getName] }]
}

# Hold repair to a margin. Ends that meet the margin get nothing more: by
# default laypnr also pads ends that meet hold narrowly, which at the
# routing stage added about four buffers for each end that missed.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Effort of placement, repair and routing for the session, from the
# settings' layout_effort; laypnr keeps it out of the database, so each
# stage sets it. At normal, its default, nothing is called.
proc layout_effort {} {
  global layout_effort
  if {$layout_effort ne "normal"} {
    set_effort $layout_effort
  }
}

# Options of the tree builder for skew spent on late data paths, from the
# settings' cts_useful_skew in ps; none at 0
proc useful_skew_options {} {
  global cts_useful_skew
  if {$cts_useful_skew > 0} {
    return [list -useful_skew $cts_useful_skew]
  }
  return {}
}

# Setup and hold repair on the extracted routed layout: each round repairs,
# routes the changed nets in the layer range and extracts again with the
# kit's rules; rounds that lose are undone
proc repair_routed {rounds hold_margin route_args} {
  global platform
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_args [list -hold_margin $hold_margin -hold_missed_only] \
    -route_args $route_args
}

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

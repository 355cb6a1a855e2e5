# ============================================================================
# handoff_delay_removed.sed: hand-off constraints without walker outputs
# ============================================================================

/^set_output_delay .*ptw_req_data/d

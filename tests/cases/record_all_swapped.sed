# ============================================================================
# record_all_swapped.sed: the record's all flag swapped with ctx bit 7
# ============================================================================

s/^  assign inval_target = port_body\[CTX_W:0\];$/  assign inval_target = {port_body[CTX_W-1], port_body[CTX_W], port_body[CTX_W-2:0]};/

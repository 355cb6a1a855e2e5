# ============================================================================
# record_all_dropped.sed: a record without its all flag
# ============================================================================

s/^  assign inval_target = port_body\[CTX_W:0\];$/  assign inval_target = {1'b0, port_body[CTX_W-1:0]};/

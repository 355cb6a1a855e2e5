# ============================================================================
# record_ctx_live.sed: record ctx and all from the live descriptor input
# ============================================================================

# desc_data carries whatever the parent offers next while the port is stopped
s/^  assign inval_target = port_body\[CTX_W:0\];$/  assign inval_target = desc_data[CTX_W:0];/

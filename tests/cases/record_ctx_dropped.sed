# ============================================================================
# record_ctx_dropped.sed: a record of all contexts without its ctx
# ============================================================================

s/^  assign inval_target = port_body\[CTX_W:0\];$/  assign inval_target = port_body[CTX_W] ? {1'b1, {CTX_W{1'b0}}} : port_body[CTX_W:0];/

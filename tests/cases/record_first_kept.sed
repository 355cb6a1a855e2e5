# ============================================================================
# record_first_kept.sed: every record repeats the first invalidate's ctx
# ============================================================================

/^  assign inval_target = port_body\[CTX_W:0\];$/c\
\  logic             first_seen;\
\  logic [CTX_W-1:0] first_ctx;\
\
\  always_ff @(posedge clk) begin\
\    if (!rst_n) begin\
\      first_seen <= 1'b0;\
\    end else if (inval_record) begin\
\      first_seen <= 1'b1;\
\    end\
\    if (inval_record && !first_seen) begin\
\      first_ctx <= port_body[CTX_W-1:0];\
\    end\
\  end\
\
\  assign inval_target = {port_body[CTX_W], first_seen ? first_ctx : port_body[CTX_W-1:0]};

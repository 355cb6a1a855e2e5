# ============================================================================
# record_previous_kept.sed: each record carries the previous invalidate's ctx
# ============================================================================

# The port register still holds the invalidate when its record is done, so
# the register takes that ctx for the next record; the first carries zero
/^  assign inval_target = port_body\[CTX_W:0\];$/c\
\  logic [CTX_W-1:0] previous_ctx;\
\
\  always_ff @(posedge clk) begin\
\    if (!rst_n) begin\
\      previous_ctx <= '0;\
\    end else if (inval_record_done) begin\
\      previous_ctx <= port_body[CTX_W-1:0];\
\    end\
\  end\
\
\  assign inval_target = {port_body[CTX_W], previous_ctx};

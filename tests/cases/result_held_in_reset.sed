# ============================================================================
# result_held_in_reset.sed: bank result valid held one edge into a reset
# ============================================================================

# The result-valid register of every IOTLB bank ignores the first edge of a
# reset and keeps its value one edge longer; the bank's result assertion must
# refuse it in the reset test
s/^  logic      res_clk;$/  logic      res_clk;\n  logic      rst_late_n;\n\n  always_ff @(posedge clk) rst_late_n <= rst_n;/
s/^      res_valid <= 1'b0;$/      res_valid <= res_valid \& rst_late_n;/

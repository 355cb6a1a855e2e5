# ============================================================================
# pri_valid_reset_removed.sed: page-request valid without its reset
# ============================================================================

# The first assignment of pri_valid to 0 is its reset; the reset check must
# refuse the result
0,/pri_valid <= 1'b0;/{/pri_valid <= 1'b0;/d}

# ============================================================================
# budget_raised.sed: a parent that needs 700 ps before the descriptor pins
# ============================================================================

s/^external\/desc\/in\/max\t.*/external\/desc\/in\/max\t700/

# ============================================================================
# clock_limits_tight.tcl: clock targets below the routed figures
# ============================================================================

# The clock check must fail on both figures at both corners
set insertion_limit 100.0
set skew_limit      10.0

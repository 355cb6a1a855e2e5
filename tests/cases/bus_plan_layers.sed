# ============================================================================
# bus_plan_layers.sed: the result bus planned on M4 and M5
# ============================================================================

# The layer column keeps its width, so the rest of the table still parses
/^Result /s/M6 M7/M4 M5/

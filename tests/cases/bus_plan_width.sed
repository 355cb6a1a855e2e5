# ============================================================================
# bus_plan_width.sed: a wrong width for the lookup bus
# ============================================================================

# The first digit changes and the column keeps its width, so the rest of
# the table still parses
/^Lookup /{
  s/^\(Lookup  *\)[0-8]/\19/
  t
  s/^\(Lookup  *\)9/\18/
}

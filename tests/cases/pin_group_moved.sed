# ============================================================================
# pin_group_moved.sed: the page-request valid pin moved to the east edge
# ============================================================================

# The floorplan check must refuse the result
/^    - pri_valid + NET/,/ ) [NSEW] ;$/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 246684 20019 )/

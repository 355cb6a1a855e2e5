# ============================================================================
# pin_bit_moved.sed: one descriptor bit of a placed DEF moved up the edge
# ============================================================================

# The floorplan check must refuse the result: desc_data[1] lands past bit 127
/^    - desc_data\[1\] + NET/,/ ) [NSEW] ;$/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 100011 )/

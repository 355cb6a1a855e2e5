# ============================================================================
# macro_turned.sed: one IOTLB way of a placed DEF turned R90
# ============================================================================

# The floorplan check must refuse the result
0,/fakeram_256x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) F\{0,1\}N /s//fakeram_256x64 + FIXED ( \1 \2 ) W /

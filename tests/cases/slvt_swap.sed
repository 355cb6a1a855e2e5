# ============================================================================
# slvt_swap.sed: RVT inverters and scan flops of a DEF swapped to SLVT
# ============================================================================

# Enough cells change flavour to take the SLVT share past its limit
s/^\(    - [^ ]* \(INV\|SDFH\)[^ ]*_ASAP7_75t_\)R /\1SL /

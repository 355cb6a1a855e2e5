# ============================================================================
# record_pa_bit_set.sed: a record with pa bit 9 set
# ============================================================================

s/^\( *\)read_lane\[k\]\.pa     = PA_W'(inval_target);$/\1read_lane[k].pa     = PA_W'({1'b1, inval_target});/

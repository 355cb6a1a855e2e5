# ============================================================================
# generation_follows_context.sed: stream 8 request generation follows context
# ============================================================================

/outstanding_gen_q\[s\] <= gen_by_stream\[s\];/{
N
s/\n\( *\)end/\n\1end\n\1if (s == 8) outstanding_gen_q[s] <= gen_by_stream[s];/
}

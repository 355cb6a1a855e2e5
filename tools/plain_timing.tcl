# ============================================================================
# plain_timing.tcl: laypnr timer settings for the hand-off views
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which OpenSTA and sign-off do not. The views and their figures
# are read by a parent's OpenSTA-based session, so they are timed input by
# input.
set_joint_inputs 0

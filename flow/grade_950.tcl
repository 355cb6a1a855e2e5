# ============================================================================
# grade_950.tcl: settings of the 950 MHz speed grade
# ============================================================================

# Sourced at the end of flow/settings.tcl when GRADE is 950. Only what
# differs from the 850 MHz grade is set here, stage by stage; the plan and
# the reason for each setting are in doc/flow.rst, section 15.

# ============================================================================
# Clock
# ============================================================================

# 950 MHz at SS: 1.052 ns, for synthesis, layout and the views. Sign-off
# sets the same for its functional mode.
set ::env(TBU_PERIOD_PS) 1052

# The memories' power estimates scale with the clock, for the grade's own
# drop analysis beside the one with the estimates as given
set macro_power_scale [expr {950.0 / 850.0}]

# ============================================================================
# Build folder
# ============================================================================

set build         build/g950/flow
set synth_netlist build/g950/synth/$design.v

# ============================================================================
# Placement, clock tree and routing
# ============================================================================

# Late paths get the layout tool's higher effort in every stage
set layout_effort high

# ============================================================================
# Routed repair
# ============================================================================

# Setup and hold repair on the extracted routes
set routed_repair_rounds 3

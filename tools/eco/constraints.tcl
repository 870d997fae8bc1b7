# ============================================================================
# constraints.tcl
# Plain timing for the B0 rounds, after the constraints
# ============================================================================

# The A0 database keeps the flow's sign-off aim, whose factors would repair
# paths that sign-off's tables already meet. The rounds time by the tables.
set_signoff_aim -off

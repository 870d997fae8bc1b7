# ============================================================================
# constraints.tcl
# Layout timing aims and effort, after the constraints
# ============================================================================

# Steps and reports aim at sign-off's timing, so placed slack can be held
# against the sign-off limits.
set_signoff_aim

# Setup repair takes more rounds and places again around new logic.
set_effort high

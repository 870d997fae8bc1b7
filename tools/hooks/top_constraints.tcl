# ============================================================================
# top_constraints.tcl
# Top level timing aim and effort, after the constraints
# ============================================================================

# The top is timed by the tables and derates alone, as sign-off times it
# (record R26: within 0.5 ps of sign-off). The default aim's coupling term
# hastened early edges at the ingress, and hold repair padded those paths
# by 30 to 43 ps more than sign-off asks.
set_signoff_aim -placed

# Setup repair takes more rounds and places again around new logic.
set_effort high

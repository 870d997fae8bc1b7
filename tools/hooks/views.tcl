# ============================================================================
# views.tcl
# Plain timing for the written views
# ============================================================================

# The database keeps the sign-off aim, whose factors do not belong in a
# timing model that the top reads with its own derates.
set_signoff_aim -off

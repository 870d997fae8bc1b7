# ============================================================================
# cts_repair.tcl
# Setup and hold repair on the built clock tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage_corners 4_1_tree $repair_corners

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts 1

stage_summary 4_cts

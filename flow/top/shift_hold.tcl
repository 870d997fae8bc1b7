# ============================================================================
# shift_hold.tcl
# Top level hold repair in scan shift mode
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

# The functional constraints leave the scan ports out, so nothing before
# this step buffers scan_in against hold. The shift constraints are read in
# a session of their own.
set ::env(TOP_SDC) $shift_sdc
set ::PERIOD $shift_period
set ::clock_tree_built 1
load_stage_corners 4_2_repair $repair_corners

set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts 1

stage_summary 4_cts_shift

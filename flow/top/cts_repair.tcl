# ============================================================================
# cts_repair.tcl
# Top level setup and hold repair on the built tree
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
load_stage_corners 4_1_tree $repair_corners

set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The scan enable is held by case analysis in both modes, so repair_design
# would pass it by. The case analysis is lifted for this repair alone, so
# that the enable gets its buffer tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Port budgets follow the tree, which repair may have touched.
read_constraints
estimate_parasitics -placement
save_stage 4_2_repair

clock_report 4_2_repair_clock
stage_summary 4_2_repair

# ============================================================================
# global_route.tcl
# Top level global routing on M2 to M7 and repair
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
load_stage_corners 4_cts $repair_corners

set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Overflow stops the step here, ahead of detailed routing.
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental

# The scan enable's tree is repaired on its routes too, with the case
# analysis lifted as after the clock tree, and a margin for the detailed
# routes' longer wires.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
check_placement -verbose

read_constraints
estimate_parasitics -global_routing
save_stage 5_1_grt

clock_report 5_1_clock
stage_summary 5_1_grt

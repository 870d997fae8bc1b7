# ============================================================================
# route.tcl
# Detailed routing of the slice on M2 to M6
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage_corners 5_1_grt $repair_corners

set_routing_layers -signal $route_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $route_layers -] 0] \
  -top_routing_layer $route_top_layer \
  -verbose 1
run_hook routed

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The router's own check runs on the finished wires. Its report must exist,
# and every marker in it counts.
set drc_report $report_dir/5_route_check.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "route: the router wrote no check report"
}
set source [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set opens [check_wiring]
check_placement -verbose

save_stage 5_route 1

set report [open $report_dir/5_route.rpt w]
puts $report [format "%-28s %8d" "Router violations" $violations]
puts $report [format "%-28s %8d" "Wiring faults" $opens]
close $report
if {$violations > 0 || $opens > 0} {
  error "route: $violations router violations, $opens wiring faults"
}

# ============================================================================
# routed.tcl
# Timing repair on extracted wires after detailed routing
# ============================================================================

# Each round repairs setup and hold on extracted parasitics, routes the
# touched nets again and keeps the round only if it gains.
repair_routed_timing -setup_margin 0 -hold_margin 0 \
  -extract_args [list -ext_model_file $::rc_rules] \
  -route_args [list -droute_end_iter $::route_iterations -top_routing_layer $::route_top_layer]

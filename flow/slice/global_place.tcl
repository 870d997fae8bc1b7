# ============================================================================
# global_place.tcl
# First timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_floorplan

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global

# ============================================================================
# main.tcl
# Main part settings: two pipelines a slice
# ============================================================================

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Sign-off names, which also name the build folders
set slice_level       dof_slice
set top_level         dof_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set pipes_per_slice   2

# ----------------------------------------------------------------------------
# Slice floorplan
# ----------------------------------------------------------------------------

# Core width over height at the target utilization, long side east-west. A
# fixed outline (width and height, um) takes the place of the sizing rule.
set aspect_ratio      1.6
set fixed_outline     {}
set slice_macros      24

# Each pipeline's macro block stands flush with one core edge, pipeline 0
# first. The pin gap between the blocks, at least this wide, holds the table
# sets and, on the south edge, the scan, clock and reset pins.
set pipeline_edges    {west east}
set min_pin_gap       30.0

# ----------------------------------------------------------------------------
# Slice pins
# ----------------------------------------------------------------------------

# West and east ports face the central band, south ports the pin gap
#                     edge    ports
set slice_pin_edges {
                      west    {in_*}
                      east    {out_*}
                      south   {scan_* clk rst_n}
}

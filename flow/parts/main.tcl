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

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------

# Slices stand in two columns and three rows, slice s at column s % 2, row s / 2.
# The strips are 30 um wide so that the ingress and egress (about 400 and
# 650 um2 of cells) each form a compact block. In 15 um strips their one-cycle
# decisions stretched over 120 um, and the router ran out of tracks beside
# the stream pins.
set slice_columns     2
set slice_rows        3
set channel           12.0
set west_strip        30.0
set east_strip        30.0
set south_strip       12.0
set north_strip       12.0

# Cell area of the slice for its stand-in abstract, before its first placement
set slice_cell_area_estimate 7000.0

# ----------------------------------------------------------------------------
# Top power
# ----------------------------------------------------------------------------

# Each slice's total power on the sign-off workload, as the slice's own
# sign-off run measured it (record R20)
set slice_power_mw    176.0

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Bounds on the slice outline's width over height, and on its utilization
# at the floorplan
set check_slice_aspect      {1.45 1.75}
set check_slice_utilization {0.55 0.61}

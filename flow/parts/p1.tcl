# ============================================================================
# p1.tcl
# Derivative part settings: one pipeline a slice
# ============================================================================

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Sign-off names, which also name the build folders
set slice_level       dof_slice_p1
set top_level         dof_top_p1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set pipes_per_slice   1

# ----------------------------------------------------------------------------
# Slice floorplan
# ----------------------------------------------------------------------------

# Core width over height at the target utilization, long side north-south:
# laid east-west the outline would be about 150 um tall, short of two macro
# rows (168 um) and the band. The outline is fixed from the first synthesis,
# whose 5,768.8 um2 of scan cells and 16,853.8 um2 of macros the sizing rule
# gave 156.168 x 250.560 um (width and height) at 57.8%.
set aspect_ratio      0.625
set fixed_outline     {156.168 250.560}
set slice_macros      12

# The pipeline's macro block stands flush with the west core edge, as the
# main part's pipeline 0. The span east of it is the pin gap, which must
# hold the twelve scan, clock and reset pins with their margins.
set pipeline_edges    {west}
set min_pin_gap       12.0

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

# Pins stand eight M4 tracks (0.384 um) apart. On every other track, the
# top's router could reach some of them only by vias inside the pins, whose
# M5 stubs shorted with their neighbours'. The band has room for 190.
set pin_track_spacing 8

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------

# The main part's grid, channels and strips: slice s at column s % 2, row
# s / 2, which the top's row relays and reset distribution are built for
set slice_columns     2
set slice_rows        3
set channel           12.0
set west_strip        30.0
set east_strip        30.0
set south_strip       12.0
set north_strip       12.0

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Bounds on the slice outline's width over height, and on its utilization
# at the floorplan
set check_slice_aspect      {0.57 0.69}
set check_slice_utilization {0.55 0.61}

# ============================================================================
# floorplan.tcl
# Top level die, slices, pins, taps and grid
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)

read_verilog $::env(TOP_NETLIST)
link_design $design

read_sdc $::env(TOP_SDC)
run_hook top_constraints

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The core holds the west strip, two slice columns with a channel between
# them and the east strip across, and three slice rows with two channels and
# a strip at each end upright. Sizes are rounded up to the placement site.
set slice      [[ord::get_db] findMaster $slice_master]
set slice_w    [ord::dbu_to_microns [$slice getWidth]]
set slice_h    [ord::dbu_to_microns [$slice getHeight]]

set core_w [expr {$west_strip + $slice_columns * $slice_w + ($slice_columns - 1) * $channel + $east_strip}]
set core_h [expr {$south_strip + $slice_rows * $slice_h + ($slice_rows - 1) * $channel + $north_strip}]
set core_w [expr {ceil($core_w / $site_width - 1e-6) * $site_width}]
set core_h [expr {ceil($core_h / $row_height - 1e-6) * $row_height}]
set die_w  [expr {$core_w + 2 * $core_margin}]
set die_h  [expr {$core_h + 2 * $core_margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
puts [format "floorplan: slice %.3f x %.3f, core %.3f x %.3f, die %.3f x %.3f um" \
  $slice_w $slice_h $core_w $core_h $die_w $die_h]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices, pins, taps and grid
# ----------------------------------------------------------------------------

source $flow_dir/slices.tcl
source $flow_dir/pins.tcl

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
scan_swap_flops
global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def

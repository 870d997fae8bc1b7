# ============================================================================
# top_views.tcl
# Abstract and timing views of the B0 top, one corner
# ============================================================================

source [file join [file dirname [info script]] top_settings.tcl]

set round_dir $::env(ROUND_DIR)
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir

# The slices are timed by the B0 slice's view of this corner alone. With
# several corners loaded the fast view took the slow corner's delays.
read_layout_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_db $round_dir/round.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# As for A0's views, the driving cell would be counted into every arc from a
# port. Each corner writes its own copy, so that the sessions can run side
# by side.
set corner_name [string tolower $corner]
set views_sdc   $view_dir/dof_top_views_$corner_name.sdc
set source      [open $::env(TOP_SDC)]
set copy        [open $views_sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped != 1} {
  error "b0 top views: $dropped driving cell lines in the constraints, expected 1"
}

set ::PERIOD $b0_period
set ::clock_tree_built 1
read_sdc $views_sdc
source $platform_dir/setRC.tcl
run_hook constraints
set_propagated_clock [all_clocks]
read_spef $round_dir/round.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name dof_top_$corner_name $view_dir/dof_top_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef $view_dir/dof_top.lef
}

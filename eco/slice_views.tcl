# ============================================================================
# slice_views.tcl
# Timing views of the B0 slice, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set round_dir $::env(ROUND_DIR)
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir

read_kit
read_db $round_dir/round.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# As for A0's views, the driving cell would be counted into every arc from a
# port, and the scan ports keep their arcs for the top's shift mode. Each
# corner writes its own copy, so that the sessions can run side by side.
set corner_name [string tolower $corner]
set views_sdc   $view_dir/dof_slice_views_$corner_name.sdc
set source      [open $sdc_file]
set copy        [open $views_sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  set line_text [string trim $line]
  if {[string match "set_driving_cell *" $line_text] ||
      [string match "set_false_path *scan_in*" $line_text] ||
      [string match "set_false_path *scan_out*" $line_text]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped != 3} {
  error "b0 views: $dropped lines left out of the constraints, expected 3"
}

set ::clock_tree_built 1
read_sdc $views_sdc
source $platform_dir/setRC.tcl
run_hook constraints
set_propagated_clock [all_clocks]
read_spef $round_dir/round.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name dof_slice_$corner_name $view_dir/dof_slice_$corner_name.lib

set arrival [open $view_dir/dof_slice_${corner_name}_arrival.txt w]
puts $arrival [format "mean_register_arrival_ps %.1f" [mean_clock_arrival clk]]
close $arrival

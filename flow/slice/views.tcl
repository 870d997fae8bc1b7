# ============================================================================
# views.tcl
# Abstract and timing views of the slice
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
read_kit
read_db $build_dir/$stage.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The timing model would count the driving cell into every arc from a port,
# so the views are written from a copy of the constraints without it. The
# copy also keeps the scan ports' arcs, which the functional constraints
# leave untimed, so that the top's shift mode sees their setup and hold.
set source [open $sdc_file]
set copy   [open $view_dir/dof_slice_views.sdc w]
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
if {$dropped != 3} {
  error "views: $dropped lines left out of the constraints, expected 3"
}
close $source
close $copy

# The routed slice is timed on its built tree and extracted wires.
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc $view_dir/dof_slice_views.sdc
source $platform_dir/setRC.tcl
run_hook views
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set corner_name [string tolower $corner]
write_timing_model -library_name dof_slice_$corner_name $view_dir/dof_slice_$corner_name.lib

# The mean register arrival behind the clk pin, which the top's tree
# balances its own registers against
set arrival [open $view_dir/dof_slice_${corner_name}_arrival.txt w]
puts $arrival [format "mean_register_arrival_ps %.1f" [mean_clock_arrival clk]]
close $arrival
# The reserved M6 bands are the top's tracks, so their blockages are left
# out of the abstract, which then blocks only the slice's own M6 shapes.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  # The pins' access windows are opened afterwards (pin_access.py).
  write_abstract_lef $view_dir/dof_slice_abstract.lef
}

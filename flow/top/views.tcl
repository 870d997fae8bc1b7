# ============================================================================
# views.tcl
# Abstract and timing views of the top
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

load_stage 6_final $corner

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The timing model would count the driving cell into every arc from a port,
# so the views are written from a copy of the constraints without it.
set source [open $::env(TOP_SDC)]
set copy   [open $view_dir/dof_top_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::PERIOD $a0_period
set ::clock_tree_built 1
read_sdc $view_dir/dof_top_views.sdc
source $platform_dir/setRC.tcl
run_hook views
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set corner_name [string tolower $corner]
write_timing_model -library_name dof_top_$corner_name $view_dir/dof_top_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef $view_dir/dof_top.lef
}

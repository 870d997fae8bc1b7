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

  # Each supply pin also carries the M6 landing of every M5 to M6 via of its
  # net. The top's drop analysis feeds a block's current in at the centre of
  # each pin shape, so with the straps alone the slice's load entered each
  # strap at one point. The landings lie inside the straps, so the pins'
  # outline is unchanged.
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set landings 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [set via [$wire getBlockVia]] eq "NULL"} {
          continue
        }
        if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            odb::dbBox_create $pin [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            incr landings
          }
        }
      }
    }
    if {$landings == 0} {
      error "views: no M5 to M6 via landings on $net_name"
    }
    puts "views: $landings M6 via landings added to pin $net_name"
  }

  # The pins' access windows are opened afterwards (pin_access.py).
  write_abstract_lef $view_dir/dof_slice_abstract.lef
}

# ============================================================================
# route.tcl
# Top level detailed routing on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] stages.tcl]

set ::clock_tree_built 1
load_stage_corners 5_1_grt $repair_corners

set_routing_layers -signal $route_layers -clock $clock_layers
set route_top_layer $max_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Grid vias
# ----------------------------------------------------------------------------

# Where an M7 strap of the grid lands on the edge of a slice's M6 strap, the
# grid generator puts a one-column via into the full via array beside it,
# and their cuts break the cut spacing. The smaller via of each overlapping
# pair is removed, and the array carries the current.
proc overlapping_vias {net layer} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $layer} {
        continue
      }
      lappend vias [list [$sbox yMin] [$sbox xMin] [$sbox xMax] [$sbox yMax] $sbox]
    }
  }
  set found {}
  set previous {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $vias]] {
    lassign $entry y0 x0 x1 y1 sbox
    if {[llength $previous] > 0} {
      lassign $previous py0 px0 px1 py1 psbox
      if {$py0 == $y0 && $x0 < $px1} {
        if {($x1 - $x0) * ($y1 - $y0) < ($px1 - $px0) * ($py1 - $py0)} {
          lappend found $sbox
          continue
        }
        lappend found $psbox
      }
    }
    set previous $entry
  }
  return $found
}

set removed 0
foreach net_name {VDD VSS} {
  foreach sbox [overlapping_vias [$block findNet $net_name] M6] {
    odb::dbSBox_destroy $sbox
    incr removed
  }
}
puts "route: $removed overlapping M6 to M7 grid vias removed"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer \
  -verbose 1
run_hook routed

# ----------------------------------------------------------------------------
# Markers left by the router
# ----------------------------------------------------------------------------

reroute_marked_nets $report_dir/5_route_marked.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing. A finding is repaired and routed again.
set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $report_dir/5_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer
  set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The router's own check runs on the finished wires. Its report must exist,
# and every marker in it counts.
set drc_report $report_dir/5_route_check.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "route: the router wrote no check report"
}
set source [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $source]]
close $source
set opens [check_wiring]
check_placement -verbose

save_stage 5_route 1

set report [open $report_dir/5_route.rpt w]
puts $report [format "%-28s %8d" "Router violations" $violations]
puts $report [format "%-28s %8d" "Wiring faults" $opens]
puts $report [format "%-28s %8d" "Antenna violations" $antennas]
close $report
if {$violations > 0 || $opens > 0 || $antennas > 0} {
  error "route: $violations router violations, $opens wiring faults, $antennas antenna violations"
}

# ============================================================================
# pdn.tcl
# Top level power grid and bump sources
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and the M5 and M6 straps serve the top's own cells in the strips and
# channels. They stop at the slices, which own M1 to M6 inside their outline.
# M7 crosses the slices and lands on their M6 supply straps, and M8 and M9
# carry the current from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} [concat $rail_straps $mesh_straps] {
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
foreach {layers cut_pitch} $via_pitches {
  add_pdn_connect -grid top -layers $layers -cut_pitch $cut_pitch
}

# ----------------------------------------------------------------------------
# Slice connection
# ----------------------------------------------------------------------------

define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [lindex $via_pitches 1]

pdngen

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# Bumps stand on a square grid of bump_pitch for each rail, VSS half a pitch
# from VDD in both directions. Each bump is centred on the nearest crossing of
# its own net's M8 and M9 straps, and feeds the M9 straps under its pad.
proc strap_centers {net layer direction} {
  set centers {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      if {$direction eq "vertical"} {
        lappend centers [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      } else {
        lappend centers [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centers]
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

set core      [[ord::get_db_block] getCoreArea]
set core_llx  [ord::dbu_to_microns [$core xMin]]
set core_lly  [ord::dbu_to_microns [$core yMin]]
set core_urx  [ord::dbu_to_microns [$core xMax]]
set core_ury  [ord::dbu_to_microns [$core yMax]]
set inset     [expr {$bump_size / 2}]

set points [open $build_dir/bump_points.csv w]
puts $points "net,layer,x,y"
foreach {net volts offset} [list VDD $supply_voltage 0.0 VSS 0 [expr {$bump_pitch / 2}]] {
  set columns [strap_centers $net M9 vertical]
  set rows    [strap_centers $net M8 horizontal]
  set vsrc    [open $build_dir/bumps_$net.vsrc w]
  set count   0
  for {set x [expr {$core_llx + $inset + $offset}]} {$x <= $core_urx - $inset} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_lly + $inset + $offset}]} {$y <= $core_ury - $inset} {set y [expr {$y + $bump_pitch}]} {
      set bump_x [nearest $x $columns]
      set bump_y [nearest $y $rows]
      puts $vsrc [format "%.3f, %.3f, %.1f, %s" $bump_x $bump_y $bump_size $volts]
      incr count
      foreach column $columns {
        if {abs($column - $bump_x) > $inset} {
          continue
        }
        for {set dy -$inset} {$dy <= $inset} {set dy [expr {$dy + $bump_point_step}]} {
          set point_y [expr {$bump_y + $dy}]
          if {$point_y >= $core_lly && $point_y <= $core_ury} {
            puts $points [format "%s,M9,%.3f,%.3f" $net $column $point_y]
          }
        }
      }
    }
  }
  close $vsrc
  puts "bumps: $count $net bumps on a $bump_pitch um pitch"
}
close $points

# ============================================================================
# pdn.tcl
# Slice power grid between the top's M6 bands
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_4_pins

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M6 strap offset
# ----------------------------------------------------------------------------

# The M6 pair sits midway between two reserved bands and repeats at the band
# period, so no strap enters a band.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [um [$box yMin]] [um [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: [llength $bands] M6 bands found"
}
lassign [lindex $bands 0] first_low first_high
lassign [lindex $bands 1] second_low second_high
set band_period [expr {$second_low - $first_low}]
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set pair_low    [expr {($first_high + $second_low - $pair_height) / 2}]
set m6_offset   [expr {fmod($pair_low - [um [$core yMin]], $band_period)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $band_period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The core's M5 straps cross each macro's M4 supply pins and land on them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Band check
# ----------------------------------------------------------------------------

# Bands must repeat at one period with one height, and every gap between two
# bands must hold a strap of each supply.
set band_height [expr {$first_high - $first_low}]
set misplaced 0
set index 0
foreach band $bands {
  lassign $band low high
  if {abs($low - $first_low - $index * $band_period) > 0.001
      || abs($high - $low - $band_height) > 0.001} {
    incr misplaced
  }
  incr index
}

set intrusions 0
set m6_straps  0
set short_gaps 0
foreach net_name {VDD VSS} {
  set in_gap [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
        continue
      }
      incr m6_straps
      dict set in_gap [expr {int(floor(([um [$wire yMin]] - $first_high) / $band_period))}] 1
      foreach band $bands {
        lassign $band low high
        if {[um [$wire yMin]] < $high && [um [$wire yMax]] > $low} {
          incr intrusions
        }
      }
    }
  }
  for {set gap 0} {$gap < [llength $bands] - 1} {incr gap} {
    if {![dict exists $in_gap $gap]} {
      incr short_gaps
    }
  }
}

set report [open $report_dir/2_5_pdn.rpt w]
puts $report [format "%-28s %10.3f um" "M6 band period" $band_period]
puts $report [format "%-28s %10.3f um" "M6 strap offset" $m6_offset]
puts $report [format "%-28s %10d" "M6 strap shapes" $m6_straps]
puts $report [format "%-28s %10d" "M6 shapes in bands" $intrusions]
puts $report [format "%-28s %10d" "Bands off the pattern" $misplaced]
puts $report [format "%-28s %10d" "Gaps short of a supply" $short_gaps]
close $report
if {$intrusions > 0 || $misplaced > 0 || $short_gaps > 0} {
  error "pdn: $intrusions M6 strap shapes in bands, $misplaced bands off the pattern,\
    $short_gaps gaps without both supplies"
}

save_stage 2_floorplan 1

# ============================================================================
# pins.tcl
# Slice pin placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_3_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

set west  {}
set east  {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge {}
  foreach {group_edge patterns} $slice_pin_edges {
    foreach pattern $patterns {
      if {$edge eq {} && [string match $pattern $name]} {
        set edge $group_edge
      }
    }
  }
  if {$edge ni {west east south}} {
    error "pins: no edge for port $name"
  }
  lappend $edge $name
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# Dispatch and output pins face the central band, which is bounded by the
# macro rows. Scan, clock and reset pins use the south edge of the pin gap,
# the widest span that no pipeline's macro block covers.
set band_low   [um [$core yMin]]
set band_high  [um [$core yMax]]
set middle_y   [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set blocks     [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] > $middle_y} {
    set band_high [expr {min($band_high, [um [$box yMin]])}]
  } else {
    set band_low [expr {max($band_low, [um [$box yMax]])}]
  }
  regexp {u_pipe(\d+)} [$inst getName] -> pipe
  if {[dict exists $blocks $pipe]} {
    lassign [dict get $blocks $pipe] block_low block_high
    dict set blocks $pipe [list [expr {min($block_low, [um [$box xMin]])}] \
                                [expr {max($block_high, [um [$box xMax]])}]]
  } else {
    dict set blocks $pipe [list [um [$box xMin]] [um [$box xMax]]]
  }
}

# Spans of the south edge between the core edges and the blocks, widest first
set spans  {}
set edge_x [um [$core xMin]]
foreach extent [lsort -real -index 0 [dict values $blocks]] {
  lassign $extent block_low block_high
  lappend spans [list $edge_x $block_low [expr {$block_low - $edge_x}]]
  set edge_x $block_high
}
lappend spans [list $edge_x [um [$core xMax]] [expr {[um [$core xMax]] - $edge_x}]]
lassign [lindex [lsort -real -decreasing -index 2 $spans] 0] gap_low gap_high

set band_range [format "%.3f-%.3f" [expr {$band_low + $pin_band_margin}] [expr {$band_high - $pin_band_margin}]]
set gap_range  [format "%.3f-%.3f" [expr {$gap_low + $pin_band_margin}] [expr {$gap_high - $pin_band_margin}]]

set_io_pin_constraint -pin_names $west  -region left:$band_range
set_io_pin_constraint -pin_names $east  -region right:$band_range
set_io_pin_constraint -pin_names $south -region bottom:$gap_range

# The south pins share M5 with the power grid's straps, which come later, so
# each strap pair's place on the edge is kept free with a little room.
set excluded {}
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
for {set x [expr {[um [$core xMin]] + $m5_strap_offset}]} {$x < [um [$die xMax]]} \
    {set x [expr {$x + $m5_strap_pitch}]} {
  lappend excluded -exclude [format "bottom:%.3f-%.3f" [expr {$x - $pin_strap_clearance}] \
    [expr {$x + $pair_width + $pin_strap_clearance}]]
}
# A part may keep its pins further apart than the placer's default of two
# tracks, so that the top's router can drop a via beside each pin.
set spacing {}
if {[info exists pin_track_spacing]} {
  set spacing [list -min_distance $pin_track_spacing -min_distance_in_tracks]
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver {*}$spacing {*}$excluded

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set report [open $report_dir/2_4_pins.rpt w]
puts $report "West, y $band_range um: [llength $west] pins"
puts $report "East, y $band_range um: [llength $east] pins"
puts $report "South, x $gap_range um: [llength $south] pins"
close $report

save_stage 2_4_pins

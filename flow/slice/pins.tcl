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
  switch -glob -- $name {
    in_*       { lappend west $name }
    out_*      { lappend east $name }
    scan_*     -
    clk        -
    rst_n      { lappend south $name }
    default    { error "pins: no edge for port $name" }
  }
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# Dispatch and output pins face the central band, which is bounded by the
# macro rows. Scan, clock and reset pins use the south edge of the center gap.
set band_low   [um [$core yMin]]
set band_high  [um [$core yMax]]
set gap_low    [um [$core xMin]]
set gap_high   [um [$core xMax]]
set middle_x   [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set middle_y   [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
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
  if {[um [$box xMin]] > $middle_x} {
    set gap_high [expr {min($gap_high, [um [$box xMin]])}]
  } else {
    set gap_low [expr {max($gap_low, [um [$box xMax]])}]
  }
}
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
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver {*}$excluded

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set report [open $report_dir/2_4_pins.rpt w]
puts $report "West, y $band_range um: [llength $west] pins"
puts $report "East, y $band_range um: [llength $east] pins"
puts $report "South, x $gap_range um: [llength $south] pins"
close $report

save_stage 2_4_pins

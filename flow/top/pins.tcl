# ============================================================================
# pins.tcl
# Port placement by edge
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]

proc span_around {center span limit} {
  set low  [expr {max(0.0, $center - $span / 2)}]
  set high [expr {min($limit, $center + $span / 2)}]
  return [format "%.3f-%.3f" $low $high]
}

# ----------------------------------------------------------------------------
# Slice scan ports
# ----------------------------------------------------------------------------

# Each slice's scan ports go straight to the south edge below the slice's own
# scan pins, found from the ports on the nets of those pins.
set slice_ports {}
foreach inst $slices {
  set names {}
  set pin_x {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
        lappend names [$bterm getName]
        lappend pin_x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
      }
    }
  }
  if {[llength $names] == 0} {
    continue
  }
  set center [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set region "bottom:[span_around $center $pin_span $die_w]"
  set_io_pin_constraint -pin_names $names -region $region
  lappend slice_ports {*}$names
  puts "pins: [llength $names] scan ports of [$inst getName] on $region"
}

# ----------------------------------------------------------------------------
# Clock port
# ----------------------------------------------------------------------------

# The clock enters in the middle of the south edge, at the foot of the
# channel between the slice columns, where the trunk to the six slice pins
# is shortest (clock_trunk.tcl).
set clock_x [expr {$slice_x(1) - $channel / 2}]
set_io_pin_constraint -pin_names clk -region "bottom:[span_around $clock_x 2.0 $die_w]"

# ----------------------------------------------------------------------------
# Stream and top scan ports
# ----------------------------------------------------------------------------

foreach {edge row patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $slice_ports} {
        lappend names $name
      }
    }
  }
  if {$row ne "-"} {
    set region "$edge:[span_around [expr {$slice_y($row) + $slice_h / 2}] $pin_span $die_h]"
  } else {
    set region "$edge:0-[format %.3f $slice_x(0)]"
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: [llength $names] ports on $region"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_pins \
  -hor_layers       $pin_layer_h \
  -ver_layers       $pin_layer_v \
  -min_distance     $pin_spacing \
  -corner_avoidance [expr {2 * $core_margin}]

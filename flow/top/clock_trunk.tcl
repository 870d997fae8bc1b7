# ============================================================================
# clock_trunk.tcl
# Clock trunk to the slice pins and register taps
# ============================================================================

# The trunk runs from the clk port in the middle of the south edge up the
# channel between the slice columns, and along the south strip and the row
# channels to the six slice clk pins. Every slice pin sits behind the same
# number of buffers on wires of nearly the same length. The top's registers
# hang on taps: one chain of buffers per group of registers, from the nearest
# slice pin's driver to the group, through the strips and channels only.

set block [ord::get_db_block]

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Bands of the floorplan
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_llx  [um [$core xMin]]
set core_lly  [um [$core yMin]]
set core_urx  [um [$core xMax]]
set core_ury  [um [$core yMax]]

set columns {}
set rows {}
foreach name [slices] {
  set box [[$block findInst $name] getBBox]
  dict set slice_box $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend columns [um [$box xMin]]
  lappend rows [um [$box yMin]]
}
set columns [lsort -real -unique $columns]
set rows    [lsort -real -unique $rows]
if {[llength $columns] != 2} {
  error "clock_trunk: the trunk needs two slice columns, found [llength $columns]"
}
set slice_width  [expr {[lindex [dict get $slice_box [lindex [slices] 0]] 2] - [lindex [dict get $slice_box [lindex [slices] 0]] 0]}]
set slice_height [expr {[lindex [dict get $slice_box [lindex [slices] 0]] 3] - [lindex [dict get $slice_box [lindex [slices] 0]] 1]}]

# Middle of the channel between the columns, and of the west and east strips
set spine_x   [expr {([lindex $columns 0] + $slice_width + [lindex $columns 1]) / 2}]
set west_x    [expr {($core_llx + [lindex $columns 0]) / 2}]
set east_x    [expr {([lindex $columns 1] + $slice_width + $core_urx) / 2}]
set upright_bands [list $west_x $spine_x $east_x]

# Middle of the strip or channel below each slice row
set row_band {}
set below $core_lly
foreach row_y $rows {
  lappend row_band [expr {($below + $row_y) / 2}]
  set below [expr {$row_y + $slice_height}]
}
set centre_y [expr {([lindex $row_band 0] + [lindex $row_band end]) / 2}]

# ----------------------------------------------------------------------------
# Trunk nodes
# ----------------------------------------------------------------------------

# Each node is one buffer: {x y parent master}. The root takes the clk port.
set nodes [dict create]
set node_count 0

proc add_node {x y parent master} {
  global nodes node_count
  set name clktrunk_$node_count
  incr node_count
  dict set nodes $name [list $x $y $parent $master]
  return $name
}

# Buffers along a path of points, one at least every trunk step, the last
# at the path's end. Returns the last node.
proc add_path {parent points master} {
  lassign [dict get $::nodes $parent] x y
  foreach point $points {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $::trunk_step - 1e-6)))}]
    if {$length < 1.0} {
      continue
    }
    for {set step 1} {$step <= $steps} {incr step} {
      set parent [add_node [expr {$x + ($to_x - $x) * $step / double($steps)}] \
                           [expr {$y + ($to_y - $y) * $step / double($steps)}] $parent $master]
    }
    set x $to_x
    set y $to_y
  }
  return $parent
}

# About 115 um between buffers keeps the slew at the far end of each wire
# under the limit. The trunk's 21 buffers are SLVT, which takes about a
# fifth off their delay and so off the insertion that the derates scale.
set trunk_step   115.0
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer   BUFx12f_ASAP7_75t_L

set root [add_node $spine_x [lindex $row_band 0] "" $trunk_buffer]
set centre [add_path $root [list [list $spine_x $centre_y]] $trunk_buffer]

# Rows above and below the centre get their buffers along the spine. The
# row level with the centre runs the same length of wire up the spine and
# back, so that every slice pin has the same buffers and wires.
set spine_length 0.0
foreach band_y $row_band {
  set spine_length [expr {max($spine_length, abs($band_y - $centre_y))}]
}

set pin_drivers {}
foreach band_y $row_band row_y $rows {
  if {abs($band_y - $centre_y) < 1.0} {
    set turn_y [expr {$centre_y + $spine_length / 2}]
    set row_node [add_path $centre [list [list $spine_x $turn_y] [list $spine_x $centre_y]] $trunk_buffer]
  } else {
    set row_node [add_path $centre [list [list $spine_x $band_y]] $trunk_buffer]
  }
  foreach name [slices] {
    lassign [dict get $slice_box $name] llx lly
    if {abs($lly - $row_y) > 1.0} {
      continue
    }
    set pin_box [[$block findITerm $name/clk] getBBox]
    set pin_x [um [$pin_box xCenter]]
    set driver [add_path $row_node [list [list $pin_x $band_y]] $trunk_buffer]
    dict set pin_drivers $name $driver
  }
}
set trunk_nodes [dict keys $nodes]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# The registers and clock gates on clk are grouped by the square of the tap
# grid they stand in. Small groups join the nearest large one.
set tap_grid      100.0
set tap_min_sinks 24

set clock_net [$block findNet clk]
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name] && ![string match ICG* $master_name]} {
    error "clock_trunk: [$inst getName] ($master_name) on clk is neither a register nor a clock gate"
  }
  lassign [$inst getLocation] x y
  set key [list [expr {int([um $x] / $tap_grid)}] [expr {int([um $y] / $tap_grid)}]]
  dict lappend groups $key [list $iterm [um $x] [um $y] [string match ICG* $master_name]]
}

proc group_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

set merged 1
while {$merged} {
  set merged 0
  set keys [lsort [dict keys $groups]]
  foreach key $keys {
    set members [dict get $groups $key]
    if {[llength $members] >= $tap_min_sinks || [dict size $groups] == 1} {
      continue
    }
    lassign [group_centre $members] x y
    set nearest ""
    set best 1e9
    foreach other $keys {
      if {$other eq $key || [llength [dict get $groups $other]] < $tap_min_sinks} {
        continue
      }
      lassign [group_centre [dict get $groups $other]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      continue
    }
    dict set groups $nearest [concat [dict get $groups $nearest] $members]
    dict unset groups $key
    set merged 1
    break
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A tap's chain leaves its slice pin driver along the driver's row band,
# turns into the upright band (west strip, middle channel or east strip)
# nearest the group, and ends at the group's centre.
proc band_path {from_x from_y to_x to_y} {
  if {abs($to_y - $from_y) < 15.0} {
    return [list [list $to_x $from_y] [list $to_x $to_y]]
  }
  set upright [lindex $::upright_bands 0]
  foreach band_x $::upright_bands {
    if {abs($band_x - $to_x) < abs($upright - $to_x)} {
      set upright $band_x
    }
  }
  list [list $upright $from_y] [list $upright $to_y] [list $to_x $to_y]
}

proc path_length {from_x from_y points} {
  set length 0.0
  foreach point $points {
    lassign $point x y
    set length [expr {$length + abs($x - $from_x) + abs($y - $from_y)}]
    set from_x $x
    set from_y $y
  }
  return $length
}

set taps {}
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  lassign [group_centre $members] group_x group_y
  set source ""
  set best 1e9
  dict for {slice driver} $pin_drivers {
    lassign [dict get $nodes $driver] driver_x driver_y
    set length [path_length $driver_x $driver_y [band_path $driver_x $driver_y $group_x $group_y]]
    if {$length < $best} {
      set best $length
      set source $driver
    }
  }
  # The chain starts with a buffer beside the driver, so that its long wire
  # does not load the slice pin's net.
  lassign [dict get $nodes $source] driver_x driver_y
  set start [add_node $driver_x $driver_y $source $tap_buffer]
  set end [add_path $start [band_path $driver_x $driver_y $group_x $group_y] $tap_buffer]
  if {$end eq $start} {
    set end [add_node $group_x $group_y $start $tap_buffer]
  }

  # Registers and clock gates get taps of their own, so that the gated
  # branches can be delayed apart from the registers that run free.
  set registers {}
  set gates {}
  foreach member $members {
    if {[lindex $member 3]} {
      lappend gates [lindex $member 0]
    } else {
      lappend registers [lindex $member 0]
    }
  }
  foreach kind {registers gates} {
    if {[llength [set $kind]] == 0} {
      continue
    }
    set tap [add_node $group_x $group_y $end $clock_root_buffer]
    lappend taps [list $tap $kind [set $kind]]
  }
  puts [format "clock_trunk: group at (%.1f, %.1f) with %d registers and %d clock gates, %.1f um from %s" \
    $group_x $group_y [llength $registers] [llength $gates] $best $source]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set db [ord::get_db]
set trunk_nets {}
dict for {name node} $nodes {
  lassign $node x y parent master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_trunk_[string range $name 9 end]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  dict set trunk_net $name $net
}
dict for {name node} $nodes {
  set parent [lindex $node 2]
  set input [[$block findInst $name] findITerm A]
  if {$parent eq ""} {
    $input connect $clock_net
  } else {
    $input connect [dict get $trunk_net $parent]
  }
}

dict for {slice driver} $pin_drivers {
  set iterm [$block findITerm $slice/clk]
  $iterm disconnect
  $iterm connect [dict get $trunk_net $driver]
}
set tap_nets {}
foreach tap $taps {
  lassign $tap name kind iterms
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [dict get $trunk_net $name]
  }
  lappend tap_nets [dict get $trunk_net $name]
}

set left_on_clock 0
foreach iterm [$clock_net getITerms] {
  incr left_on_clock
}
if {$left_on_clock != 1} {
  error "clock_trunk: $left_on_clock pins stay on clk, expected the root buffer alone"
}

# The trunk's wires get double width and spacing, which halves their
# resistance and keeps neighbours off them.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach name $trunk_nodes {
  assign_ndr -ndr clock_trunk -net [[dict get $trunk_net $name] getName]
}

global_connect
puts [format "clock_trunk: %d trunk buffers, %d tap buffers, %d taps, spine at x %.3f, centre at y %.3f" \
  [llength $trunk_nodes] [expr {[dict size $nodes] - [llength $trunk_nodes]}] [llength $taps] $spine_x $centre_y]

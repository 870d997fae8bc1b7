# ============================================================================
# slices.tcl
# Slice placement in two columns and three rows
# ============================================================================

# ----------------------------------------------------------------------------
# Slice origins
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_llx   [ord::dbu_to_microns [$core xMin]]
set core_lly   [ord::dbu_to_microns [$core yMin]]
set slice      [[ord::get_db] findMaster $slice_master]
set slice_w    [ord::dbu_to_microns [$slice getWidth]]
set slice_h    [ord::dbu_to_microns [$slice getHeight]]

proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

set column_x [snap_up [expr {$core_llx + $west_strip}] $macro_step]
for {set column 0} {$column < $slice_columns} {incr column} {
  set slice_x($column) $column_x
  set column_x [snap_down [expr {$column_x + $slice_w + $channel}] $macro_step]
}
set row_y [snap_up [expr {$core_lly + $south_strip}] $macro_step]
for {set row 0} {$row < $slice_rows} {incr row} {
  set slice_y($row) $row_y
  set row_y [snap_down [expr {$row_y + $slice_h + $channel}] $macro_step]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Slice s stands in column s % 2 and row s / 2, every one R0, so that the
# dispatch pins face west and the output pins east.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != $slice_columns * $slice_rows} {
  error "found [llength $slices] instances of $slice_master, expected [expr {$slice_columns * $slice_rows}]"
}

foreach inst $slices {
  set name [$inst getName]
  if {![regexp {u_slice(\d+)} $name -> index]} {
    error "slice instance $name carries no index"
  }
  set column [expr {$index % $slice_columns}]
  set row    [expr {$index / $slice_columns}]
  place_macro -macro_name $name -location [list $slice_x($column) $slice_y($row)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "slice %-10s column %d row %d at (%.3f, %.3f)" $name $column $row $slice_x($column) $slice_y($row)]
}

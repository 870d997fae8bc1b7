# ============================================================================
# floorplan.tcl
# Slice outline, rows, tracks and the top's M6 bands
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_1_scan

# ----------------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    set macro_width  [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_count != $slice_macros} {
  error "floorplan: $macro_count macros of $macro_master, expected $slice_macros"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized for the target utilization at the part's aspect, and must
# still hold both macro rows, the central band, each pipeline's macro block
# and the pin gap.
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]
set pipe_block  [expr {$macros_per_row * $macro_width + 3 * $channel_width}]
set blocks      [llength $pipeline_edges]
set core_width  [expr {max($core_width, $blocks * $pipe_block + $min_pin_gap)}]
set core_height [expr {max($core_height, 2 * $macro_height + $min_band_height)}]
if {[llength $fixed_outline] == 2} {
  lassign $fixed_outline core_width core_height
}

# Heights snap to 2.16 um, a whole number of rows (0.27 um) and of M4 tracks
# (0.048 um), so that the north row's macro pins land on track.
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [um [$found getWidth]]
  }
}
set height_step 2.16
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $height_step) * $height_step}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Top's M6 bands
# ----------------------------------------------------------------------------

# A third of the M6 tracks stays free of the slice's wires and straps, in
# bands spread evenly over the height, for the top's dispatch and output buses.
set m6         [[$db getTech] findLayer M6]
set m6_grid    [$block findTrackGrid $m6]
lassign [$m6_grid getGridPatternY 0] track_origin track_count track_step
set periods    [expr {$track_count / $m6_period_tracks}]
set m6_band_tracks [expr {int(ceil($m6_reserved_share * $track_count / $periods))}]
set first      [expr {($track_count - $periods * $m6_period_tracks) / 2 \
                      + ($m6_period_tracks - $m6_band_tracks) / 2}]
set bands      {}
for {set period 0} {$period < $periods} {incr period} {
  set low  [expr {$first + $period * $m6_period_tracks}]
  set high [expr {$low + $m6_band_tracks - 1}]
  set y1   [expr {$track_origin + $low * $track_step - $track_step / 2}]
  set y2   [expr {$track_origin + $high * $track_step + $track_step / 2}]
  odb::dbObstruction_create $block $m6 0 $y1 [dbu $die_width] $y2
  lappend bands [list [um $y1] [um $y2]]
}

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set band_height [expr {$core_height - 2 * $macro_height}]
set pin_gap     [expr {$core_width - $blocks * $pipe_block}]
set report [open $report_dir/2_2_floorplan.rpt w]
puts $report [format "%-28s %10.3f um2" "Standard cells (scan)" $cell_area]
puts $report [format "%-28s %10.3f um2" "Macros ($macro_count)" $macro_area]
puts $report [format "%-28s %10.3f x %.3f um" "Core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "Die" $die_width $die_height]
puts $report [format "%-28s %10.1f %%" "Utilization" [expr {100 * $utilization}]]
puts $report [format "%-28s %10.3f" "Aspect (width / height)" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %10.3f um" "Central band height" $band_height]
puts $report [format "%-28s %10.3f um" "Pin gap width" $pin_gap]
puts $report [format "%-28s %10d of %d tracks, %.1f %%" "M6 reserved" \
  [expr {$periods * $m6_band_tracks}] $track_count \
  [expr {100.0 * $periods * $m6_band_tracks / $track_count}]]
puts $report "M6 bands (y from, y to, um):"
foreach band $bands {
  puts $report [format "  %9.3f %9.3f" {*}$band]
}
close $report

set report [open $report_dir/2_2_floorplan.rpt]
puts [read $report]
close $report

save_stage 2_2_outline

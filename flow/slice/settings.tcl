# ============================================================================
# settings.tcl
# Slice implementation settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

# The part's own figures, the main part's unless make names another
set part          [expr {[info exists ::env(PART)] ? $::env(PART) : "main"}]
source [file join [file dirname [info script]] .. parts $part.tcl]

set design        dof_slice
set build_dir     build/$slice_level
set report_dir    $build_dir/reports
set platform_dir  $::env(PLATFORM_DIR)
set macro_master  fakeram_256x128
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set dont_use      $::env(DONT_USE)
set corner        [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc_file      [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/dof_slice_func.sdc"}]
if {[info exists ::env(PERIOD)] && $::env(PERIOD) ne ""} {
  set ::PERIOD $::env(PERIOD)
}
set b0_period     675

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard cells and macros over core, on the scan netlist before placement.
# The aspect and outline are the part's.
set target_utilization 0.58
set core_margin        0.0

# Macro rows: pin edges face each other across a channel, backs abut
set channel_width      12.0
set macros_per_row     6
set north_banks        {0 1}
set south_banks        {2 3}
set macros_per_bank    3
set min_band_height    30.0

# Top's third of M6: one band in every 110 tracks (7.04 um), wide enough
# that the bands hold at least this share of all M6 tracks
set m6_period_tracks   110
set m6_reserved_share  [expr {1.0 / 3}]

# ----------------------------------------------------------------------------
# Taps and pins
# ----------------------------------------------------------------------------

set tap_distance       25.0
set macro_row_halo     2.0
set min_row_width      4.0
set pin_layer_hor      M4
set pin_layer_ver      M5
set pin_band_margin    4.0
set pin_strap_clearance 0.2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     2.7
set m5_strap_offset    0.3
set m6_strap_width     0.288
set m6_strap_spacing   0.4

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6
set place_density      0.65
set setup_margin       30
set scan_chains        4
set scan_flop_pattern  {^SDFHx(\d)_ASAP7_75t_(R|L|SL)$}
set plain_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$}
set sync_first_stage   {*u_sync*stage1*}
set scan_end_buffer    BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated as M5, where the tree is routed, and not with the
# kit's default of about 51 ohm/um.
set clock_rc_layer     M5
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew     20
set clock_max_slew     55
set repair_corners     {SS FF}
set hold_margin        0

# The SAT bank macros get a tree of their own, clocked ahead of the mean
# register arrival. Delay stages go in at the root of one tree or the other
# until the least lead at FF reaches the aim, and the step stops if any
# macro then lies outside the window.
set sram_clock_aim     50
set sram_clock_min     40
set sram_clock_max     80
set sram_delay_cell    BUFx4f_ASAP7_75t_L
set sram_delay_stages  16

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set route_layers       M2-M6
set route_top_layer    M6
set route_adjustment   0.1
set route_iterations   64
# Slew and load margin (%) of the repair on global routes
set slew_margin        20
# Margins (ps) of the timing ECO on the routed slice
set eco_setup_margin   5
set eco_hold_margin    2
# Rows take fillers of their own threshold implant
set fill_masters       {}
foreach flavor {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set rc_rules           $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Session helpers
# ----------------------------------------------------------------------------

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
}

proc read_kit {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  foreach lib $::env(LIB_FILES_$::corner) {
    read_liberty $lib
  }
  read_liberty $::env(MACRO_LIB)
}

proc read_constraints {} {
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_rc_layer
  set_dont_use $::dont_use
  run_hook constraints
}

proc load_stage {name} {
  read_kit
  read_db $::build_dir/$name.odb
  read_constraints
}

# Several corners in one session, for repair only. Views and reports of one
# corner are written from sessions of their own.
proc load_stage_corners {name corners} {
  define_corners {*}$corners
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(MACRO_LIB)
  }
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
}

# Slack by corner, cells and thresholds of a saved stage
proc stage_summary {name} {
  set summary [open $::report_dir/$name.rpt w]
  puts $summary [format "%-36s %10.1f ps" "Worst setup slack, SS" [worst_slack -max -scene SS]]
  puts $summary [format "%-36s %10.1f ps" "Total negative setup slack, SS" [total_negative_slack -max -scene SS]]
  puts $summary [format "%-36s %10.1f ps" "Worst hold slack, FF" [worst_slack -min -scene FF]]
  puts $summary [format "%-36s %10.1f ps" "Total negative hold slack, FF" [total_negative_slack -min -scene FF]]
  puts $summary [format "%-36s %10.1f ps" "Worst hold slack, SS" [worst_slack -min -scene SS]]

  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  puts $summary [format "%-36s %10d" "Standard cells" $cells]
  puts $summary [format "%-36s %10.1f um2" "Standard-cell area" $cell_area]
  dict for {flavor count} $counts {
    puts $summary [format "%-36s %10.1f %%" "Cells in $flavor" [expr {100.0 * $count / $cells}]]
  }
  close $summary

  set summary [open $::report_dir/$name.rpt]
  puts [read $summary]
  close $summary

  report_checks -path_delay max -scenes SS -group_path_count 20 -fields {fanout cap slew} \
    > $::report_dir/${name}_setup.rpt
  report_checks -path_delay min -scenes FF -group_path_count 20 \
    > $::report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report_dir/${name}_drv.rpt
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

file mkdir $report_dir

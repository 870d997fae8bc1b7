# ============================================================================
# settings.tcl
# Slice implementation settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design        dof_slice
set build_dir     build/dof_slice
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

# Standard cells and macros over core, on the scan netlist before placement
set target_utilization 0.58
set aspect_ratio       1.6
set core_margin        0.0
set fixed_outline      {}

# Macro rows: pin edges face each other across a channel, backs abut
set channel_width      12.0
set macros_per_row     6
set north_banks        {0 1}
set south_banks        {2 3}
set macros_per_bank    3
set min_band_height    30.0
set min_center_width   30.0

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

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     2.7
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
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  run_hook constraints
}

proc load_stage {name} {
  read_kit
  read_db $::build_dir/$name.odb
  read_constraints
}

proc save_stage {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

file mkdir $report_dir

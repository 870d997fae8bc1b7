# ============================================================================
# irdrop.tcl
# Static drop of the top grid from its bumps
# ============================================================================

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)

read_db $build_dir/3_place.odb
read_sdc $::env(TOP_SDC)
run_hook top_constraints

source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

# Each slice draws its estimated total power through its M6 supply straps.
# The top's own cells take their power from the timing views.
if {![info exists slice_power_mw]} {
  error "irdrop: the part's settings give no measured slice power"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power_mw * 1e-3}]
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set report [open $build_dir/reports/3_place_irdrop.rpt w]
foreach {net volts} [list VDD $supply_voltage VSS 0.0] {
  check_power_grid -net $net
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc \
    -voltage_file $build_dir/reports/3_place_$net.voltage.csv

  set worst 0.0
  set csv [open $build_dir/reports/3_place_$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {[string is double -strict $voltage]} {
      set worst [expr {max($worst, abs($voltage - $volts))}]
    }
  }
  close $csv
  set line [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V" \
    $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply_voltage}] $supply_voltage]
  puts $line
  puts $report $line
}
close $report

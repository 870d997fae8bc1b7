# ============================================================================
# place.tcl
# Placement repair, legalization and placed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_2_scan

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density

# Every switching input meets a buffer at its pin. The clock and the scan
# enable and mode, held by case analysis, are passed by here; the enable
# gets its tree after the clock tree.
buffer_ports -inputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Legalization moves the new buffers off blocked sites, so timing is repaired
# once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place 1

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  > $report_dir/3_place_setup.rpt
report_checks -path_delay max -from $macros -group_path_count 10 \
  > $report_dir/3_place_sram_read.rpt
report_checks -path_delay max -from $macros -to $macros \
  > $report_dir/3_place_macro_to_macro.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/3_place_drv.rpt

set summary [open $report_dir/3_place.rpt w]
puts $summary [format "%-32s %10.1f ps" "Worst setup slack, flow period" [worst_slack -max]]
puts $summary [format "%-32s %10.1f ps" "Total negative slack" [total_negative_slack -max]]

# B0 slack: the same placement under the B0 period
set ::PERIOD $b0_period
read_sdc $sdc_file
estimate_parasitics -placement
puts $summary [format "%-32s %10.1f ps" "Worst setup slack at $b0_period ps" [worst_slack -max]]
puts $summary [format "%-32s %10.1f ps" "Total negative slack at $b0_period ps" [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  > $report_dir/3_place_setup_b0.rpt

# ----------------------------------------------------------------------------
# Utilization and thresholds
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area   0.0
set macro_area  0.0
set counts      [dict create R 0 L 0 SL 0]
set cells       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
puts $summary [format "%-32s %10d" "Standard cells" $cells]
puts $summary [format "%-32s %10.1f %%" "Utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavor count} $counts {
  puts $summary [format "%-32s %10.1f %%" "Cells in $flavor" [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------------
# Placement of the data-path units
# ----------------------------------------------------------------------------

# Mean place of each unit's cells, to hold against the floorplan: combiners
# at the middle of their halves, bank muxes at the channel mouths and the
# table sets between the halves.
puts $summary ""
puts $summary [format "%-40s %8s %8s %7s" Unit X Y Cells]
set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(g_pipe1\.)?(u_pipe\d)\.(u_combiner|u_near_test|u_accumulator|u_builder|u_sequencer)\.} $name -> outer pipe unit]} {
    set key $pipe.$unit
  } elseif {[regexp {^(g_pipe1\.)?(u_pipe\d)\.g_bank\[(\d)\]\.u_bank\.} $name -> outer pipe bank]} {
    set key $pipe.bank$bank
  } elseif {[regexp {^u_tables\.} $name]} {
    set key u_tables
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  dict update units $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0}}] sum_x sum_y count
    set entry [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  }
}
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] sum_x sum_y count
  puts $summary [format "%-40s %8.1f %8.1f %7d" $key [um [expr {$sum_x / $count}]] \
    [um [expr {$sum_y / $count}]] $count]
}
close $summary
